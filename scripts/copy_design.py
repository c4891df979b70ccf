#!/usr/bin/env python3
"""Point the design description of a patched copy at the copy's RTL and bench files."""
import json
import sys
from pathlib import Path

folder = sys.argv[1]
description = Path(folder, "design.json")
design = json.loads(description.read_text())


def moved(path):
    if not path.startswith(("rtl/", "tb/")):
        return path
    copied = f"{folder}/{path}"
    if not Path(copied).exists():
        sys.exit(f"copy_design: {copied} is missing")
    return copied


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
description.write_text(json.dumps(design, indent=2) + "\n")
