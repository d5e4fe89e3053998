#!/bin/bash
# Installs the packages that the build uses and checks the machine's own tools.
set -eu

packages=(make python3 rsync)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -ne 0 ]; then
  apt-get update -qq
  apt-get install -y -qq "${missing[@]}"
fi

# The machine provides synthesis, layout, simulation, equivalence and sign-off.
for command in gatesyn laypnr poppy eqcheck openroad verilator signoff; do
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
echo "install: all tools present"
