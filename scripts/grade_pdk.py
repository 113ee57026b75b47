#!/usr/bin/env python3
"""Kit grade of the PDK's standard-cell Liberty"""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grade  # noqa: E402

REVISION = "0.1.4"


def main():
    parser = argparse.ArgumentParser(description="Grade the PDK's standard-cell Liberty as the kit grade grades the platform's.")
    parser.add_argument("output", type=Path, help="folder for the graded Liberty files")
    arguments = parser.parse_args()

    # Take the cells from the PDK and the macros as the kit grade takes them
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cells = [pdk_root / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{corner}.lib" for corner in grade.CELL_CORNERS]
    platform_libraries, _ = grade.kit_paths()
    macros = [path for path in platform_libraries if path.name.startswith("RM_")]
    libraries = cells + macros
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        grade.fail("missing Liberty files:\n  " + "\n  ".join(missing))

    # Check the revision, since the analysis is named after it
    for path in cells:
        found = re.search(r'revision\s*:\s*"\$Revision:\s*(\S+)\s*\$"', path.read_text()[:4000])
        if not found or found[1] != REVISION:
            grade.fail(f"{path} is revision {found[1] if found else 'unknown'}, expected {REVISION}")
        print(f"grade: {path.name} is revision {REVISION}")

    arguments.output.mkdir(parents=True, exist_ok=True)
    for stale in arguments.output.glob("*.lib"):
        stale.unlink()
    lowered = sum(grade.grade_liberty(path, arguments.output) for path in libraries)
    print(f"grade: {len(libraries)} Liberty files in {arguments.output}, {lowered} limits lowered in all")

    # Sum the graded files up, so that make sees a change
    sums = [f"{hashlib.md5(path.read_bytes()).hexdigest()}  {path.name}" for path in sorted(arguments.output.glob("*.lib"))]
    (arguments.output / "kit.md5").write_text("\n".join(sums) + "\n")


if __name__ == "__main__":
    main()
