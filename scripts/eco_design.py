#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="point a patched copy's design.json at the copy, from the project root")
    parser.add_argument("copy", help="the patched copy, relative to the project root (build/eco/src)")
    parser.add_argument("--define", default="VECTOR_FOLDER", help="the bench's define that names the vector folder")
    parser.add_argument("-o", "--output", required=True, help="the design description to write, outside the copy")
    args = parser.parse_args()

    copy = Path(args.copy)
    path = copy / "design.json"
    try:
        design = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL {path}: {error}")
        return 1

    # a file or folder that the copy holds is read from the copy, anything else from the project
    def moved(name):
        if not isinstance(name, str) or Path(name).is_absolute() or not (copy / name).exists():
            return name
        return str(copy / name)

    def each(value):
        return [moved(name) for name in value] if isinstance(value, list) else moved(value)

    for key in ("files", "inc", "spec", "model", "verilog"):
        if key in design:
            design[key] = each(design[key])
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = each(bench[key])
    flow = design.get("flow") or {}
    for key in ("config", "sdc"):
        if key in flow:
            flow[key] = each(flow[key])

    # the bench opens its vectors relative to the folder that it runs in, which is the project root
    folders = [name for name in bench.get("data") or [] if name.startswith(str(copy) + "/")]
    if len(folders) != 1:
        print(f"FAIL {path}: the bench names {len(folders)} data folders in the copy, and one is needed")
        return 1
    defines = bench.get("defines") or {}
    if not isinstance(defines, dict):
        print(f"FAIL {path}: the bench's defines are not a table")
        return 1
    defines[args.define] = json.dumps(folders[0].rstrip("/") + "/")
    bench["defines"] = defines

    missing = [name for name in design["files"] + bench.get("files", []) if not Path(name).is_file()]
    if missing:
        print(f"FAIL {path}: no file {', '.join(missing)}")
        return 1
    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.output}: {len(design['files'])} design files and {len(bench.get('files', []))} bench files, vectors from {folders[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
