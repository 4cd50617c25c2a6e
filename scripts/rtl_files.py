#!/usr/bin/env python3
"""Print the RTL sources of the lane, one a line, packages first."""

import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
# Read the default grade, since every grade's design file lists the same sources
design = root / "design_625.json"
if design.exists():
    files = json.loads(design.read_text())["files"]
    if isinstance(files, dict):
        files = files.get("rtl", [])
else:
    sources = sorted((root / "rtl").glob("*.sv"))
    files = [str(path.relative_to(root)) for path in sources if path.name.endswith("_pkg.sv")]
    files += [str(path.relative_to(root)) for path in sources if not path.name.endswith("_pkg.sv")]
    if "rtl/rx_pkg.sv" in files:
        files.remove("rtl/rx_pkg.sv")
        files.insert(0, "rtl/rx_pkg.sv")
if not files:
    sys.exit("rtl_files: no sources found")
print("\n".join(files))
