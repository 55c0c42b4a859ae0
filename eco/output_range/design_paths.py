import json
import sys

# The patched copy's design description, with its source, bench and model paths taken from the project's root.
# Test data stays where it is, since the bench reads tests/cases from the project's root.
design = json.load(open(sys.argv[1]))
prefix = sys.argv[2].rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
design["flow"]["config"] = prefix + design["flow"]["config"]
design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
