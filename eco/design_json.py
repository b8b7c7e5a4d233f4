import json
import sys

# the design description of the patched copy, with its paths taken from the project's root
source, target, prefix = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

def moved(paths):
    return [f"{prefix}/{path}" for path in paths]

design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
design["bench"]["data"] = moved(design["bench"]["data"])
design["model"] = f"{prefix}/{design['model']}"
text = json.dumps(design, indent=2) + "\n"
try:
    with open(target) as handle:
        if handle.read() == text:
            sys.exit(0)
except FileNotFoundError:
    pass
with open(target, "w") as handle:
    handle.write(text)
