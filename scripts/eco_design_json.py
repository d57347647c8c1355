#!/usr/bin/env python3
# ============================================================================
# eco_design_json.py    Design JSON of the change order's source copy
# ============================================================================
"""Write the change order's design JSON with every path under the copy.

The sign-off command runs the bench from the project's root, so files, the
specification, the model and the vector folder must be named from there. Each
bench run also gets +cases so that it reads the copy's own vectors.
"""

import json
import sys


def under(folder: str, path: str) -> str:
    return f"{folder}/{path}"


def main() -> int:
    if len(sys.argv) != 4:
        print("usage: eco_design_json.py TEMPLATE COPY_FOLDER OUTPUT", file=sys.stderr)
        return 2
    template, folder, output = sys.argv[1:]
    with open(template) as handle:
        design = json.load(handle)

    design["files"] = [under(folder, path) for path in design["files"]]
    design["inc"] = [under(folder, path) for path in design["inc"]]

    bench = design["bench"]
    bench["files"] = [under(folder, path) for path in bench["files"]]
    bench["inc"] = [under(folder, path) for path in bench["inc"]]
    if bench["data"] != ["tests/cases"]:
        print(f"eco_design_json: unexpected bench data {bench['data']}", file=sys.stderr)
        return 1
    bench["data"] = [under(folder, "tests/cases")]
    bench["plusargs"] = [f"{entry} +cases={folder}/tests/cases" for entry in bench["plusargs"]]

    design["spec"] = under(folder, design["spec"])
    design["model"] = under(folder, design["model"])
    design["flow"]["config"] = under(folder, design["flow"]["config"])
    design["flow"]["sdc"] = [under(folder, path) for path in design["flow"]["sdc"]]

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
