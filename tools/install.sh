#!/bin/bash
# Installs the packages that the build uses and checks the machine's own tools.
set -eu

packages=(make python3 rsync z3)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -ne 0 ]; then
  apt-get update -qq
  apt-get install -y -qq "${missing[@]}"
fi

# The machine provides synthesis, layout, simulation, equivalence and sign-off.
for command in gatesyn laypnr poppy eqcheck openroad verilator signoff sby yosys yices-smt2; do
  if ! command -v "$command" >/dev/null; then
    echo "install: $command is not on PATH" >&2
    exit 1
  fi
done
for variable in PDK_ROOT FLOW_HOME; do
  if [ -z "${!variable:-}" ]; then
    echo "install: $variable is not set" >&2
    exit 1
  fi
done

# The patch generator of release 1.1 runs z3 only late in make eco-gds, so the solver is tried
# here on a trivial query.
if [ "$(printf '(check-sat)\n' | z3 -in 2>&1)" != "sat" ]; then
  echo "install: z3 answers no SMT query, and make eco-gds needs it for the patch proof" >&2
  exit 1
fi
echo "install: all tools present"
