#!/usr/bin/env python3
"""Library timing self-test folders."""

import shutil
import sys
from pathlib import Path

cases = Path(sys.argv[1])
out = Path(sys.argv[2])
template = (cases / "report.rpt").read_text()

# Build one folder for each case
for line in (cases / "cases.txt").read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    folder, change, _expected, _note = [field.strip() for field in line.split("|")]
    root = out / folder
    shutil.rmtree(root, ignore_errors=True)
    for revision in ("platform", "kit"):
        for corner in ("slow", "typ", "fast"):
            for mode in ("func", "shift"):
                for name in (f"ddc_tuner_{mode}_{corner}.rpt", f"ddc_top_{mode}_{corner}.rpt", f"flat/{mode}_{corner}.rpt"):
                    path = root / revision / name
                    path.parent.mkdir(parents=True, exist_ok=True)
                    path.write_text(template)

    # Apply the change
    if change == "none":
        continue
    name, kind = change.rsplit(":", 1)
    path = root / name
    text = path.read_text()
    if kind == "negative":
        text = text.replace("hold_wns 0.0500", "hold_wns -0.0020")
    elif kind == "incomplete":
        text = text.replace("end of report\n", "")
    elif kind == "missing":
        path.unlink()
        continue
    elif kind == "unparsed":
        text = text.replace("setup_wns 0.4000", "setup_wns INF")
    elif kind == "twice":
        text = text.replace("setup_tns", "setup_wns 0.3000\nsetup_tns")
    else:
        sys.exit(f"library_timing_cases: unknown change {kind}")
    path.write_text(text)
    print(f"library_timing_cases: built {root} with {change}")
