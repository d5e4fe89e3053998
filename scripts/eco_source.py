import argparse
import json
import os

# The patched copy's design file names its own sources, relative to the project's root as every
# path of a sign-off configuration is.
parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
arguments = parser.parse_args()

root = os.path.relpath(os.path.dirname(arguments.design))
with open(arguments.design) as file:
    design = json.load(file)


def moved(path):
    return os.path.join(root, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.isfile(path):
        raise SystemExit(f"{path} is missing from the patched copy")

with open(arguments.design, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"patched copy in {root}: {len(design['files'])} design files, {len(design['bench']['files'])} bench files")
