#!/usr/bin/env python3
# Design description of a patched copy
import argparse
import json

parser = argparse.ArgumentParser(description="Write the design description of a patched copy of the sources")
parser.add_argument("design", help="design description of the frozen release")
parser.add_argument("copy", help="folder that holds the patched rtl/ and tb/")
arguments = parser.parse_args()

design = json.load(open(arguments.design))


# Point the sources that the copy holds at the copy
def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{arguments.copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
print(json.dumps(design, indent=1))
