#!/usr/bin/env python3
import argparse
import json
import os

parser = argparse.ArgumentParser(description="design file of a patched copy of the sources")
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/, tb/ and model/")
parser.add_argument("--output", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


# a file of rtl/, tb/ or model/ is read from the copy; tests and documents stay where they are
def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "model"):
        copied = os.path.join(args.copy, path)
        if not os.path.exists(copied):
            raise SystemExit(f"revision_design: {copied} is missing")
        return copied
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
