"""The ECO's patched copy: the frozen RTL, bench, model and cases with eco/*.patch applied,
the cases made again by the patched model, and a design.json whose paths point into the copy."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FOLDERS = ["rtl", "tb", "model", "tests/cases"]

parser = argparse.ArgumentParser()
parser.add_argument("copy", type=Path)
parser.add_argument("patches", type=Path, nargs="+")
args = parser.parse_args()

copy = args.copy
if copy.exists():
    shutil.rmtree(copy)
for folder in FOLDERS:
    shutil.copytree(ROOT / folder, copy / folder)

for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "-s", "--forward", "--no-backup-if-mismatch", "-d", str(copy), "-i",
                             str(patch.resolve())])
    if result.returncode != 0:
        sys.exit(f"eco_source: {patch} does not apply")

# CASES FROM THE PATCHED MODEL
result = subprocess.run([sys.executable, str(copy / "model" / "gen_cases.py"), "--out", str(copy / "tests" / "cases"),
                         "--package", str(copy / "rtl" / "lwr_pkg.sv")])
if result.returncode != 0:
    sys.exit("eco_source: the patched model did not write the cases")

# DESIGN DESCRIPTION OF THE COPY
design = json.loads((ROOT / "design.json").read_text())
prefix = copy.relative_to(ROOT) if copy.is_absolute() else copy
design["files"] = [str(prefix / name) for name in design["files"]]
design["bench"]["files"] = [str(prefix / name) for name in design["bench"]["files"]]
design["bench"]["data"] = [str(prefix / name) for name in design["bench"]["data"]]
design["model"] = str(prefix / design["model"])
# The bench runs from the project's root and reads its cases from the folder that LWR_CASES
# names, by default tests/cases: here the copy's cases, made above by the patched model.
design["bench"]["defines"] = [f'LWR_CASES="{prefix / "tests" / "cases"}"']
(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_source: {len(args.patches)} patches applied in {copy}")
