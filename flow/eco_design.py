#!/usr/bin/env python3
# Point a patched design description at its copy

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="Rewrite the source paths of a patched design.json to its copy")
    parser.add_argument("design", help="design.json inside the patched copy")
    args = parser.parse_args()

    # Paths stay relative to the project root, where the tools run
    copy = os.path.relpath(os.path.dirname(os.path.abspath(args.design)))
    with open(args.design) as design_file:
        design = json.load(design_file)

    def moved(path):
        moved_path = os.path.join(copy, path)
        if not os.path.exists(moved_path):
            raise SystemExit(f"eco-design: {moved_path} is missing from the patched copy")
        return moved_path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    with open(args.design, "w") as design_file:
        json.dump(design, design_file, indent=2)
        design_file.write("\n")
    print(f"eco-design: {len(design['files'])} RTL files and {len(bench['files'])} bench files under {copy}")


if __name__ == "__main__":
    main()
