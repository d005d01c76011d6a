#!/usr/bin/env python3
# Design descriptions of a patched copy

import json
import pathlib
import sys

DESCRIPTIONS = {"rxe_bank": "designs/rxe_bank.json", "kagu_rxe": "design.json"}


def main():
    root = pathlib.Path(sys.argv[1])

    def moved(path):
        return str(root / path) if (root / path).exists() else path

    for name, path in DESCRIPTIONS.items():
        design = json.loads((root / path).read_text())
        design["files"] = [moved(file) for file in design["files"]]
        design["inc"] = [moved(file) for file in design.get("inc", [])]
        bench = design.get("bench", {})
        for key in ("files", "data", "inc"):
            if key in bench:
                bench[key] = [moved(file) for file in bench[key]]

        # Point the bench at the copy's cases, since every run starts in the project's root
        if (root / "tests/cases").is_dir() and "plusargs" in bench:
            bench["plusargs"] = [f"{entry} +cases={root / 'tests/cases'}" for entry in bench["plusargs"]]
        for key in ("spec", "model"):
            if design.get(key):
                design[key] = moved(design[key])
        target = root / f"{name}.rev.json"
        target.write_text(json.dumps(design, indent=2) + "\n")
        print(f"Wrote {target}")


if __name__ == "__main__":
    main()
