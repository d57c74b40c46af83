"""Writes the design description of the patched copy of release 1.4: that of the project, with the RTL, the model
and the bench taken from the copy.

    python3 scripts/single_design.py design.json COPY_FOLDER > COPY_FOLDER/design.json
"""
import json
import sys


def main():
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(source))

    def moved(path):
        for folder in ("rtl/", "model/", "tb/"):
            if path.startswith(folder):
                return f"{copy}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not path.startswith(copy):
            sys.exit(f"single_design: {path} is not in the copy")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
