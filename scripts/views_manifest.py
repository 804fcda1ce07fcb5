# ============================================================================
# views_manifest.py  Manifest of the hand-off views
# ============================================================================

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="views folder")
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("files", nargs="+", help="every file that the folder must hold")
args = parser.parse_args()

# What each view holds, by file name
CONTENTS = [
    (r".*\.gds", "layout (GDS)"),
    (r".*\.lvs\.v", "netlist for LVS with taps, fill, decap and supply pins"),
    (r".*\.v", "final netlist for timing and simulation without taps, fill or decap"),
    (r".*\.func\.sdc", "self-contained constraints, func mode, every corner"),
    (r".*\.shift\.sdc", "self-contained constraints, shift mode, every corner"),
    (r".*\.lef", "abstract (LEF)"),
    (r".*_SS\.lib", "timing view SS 0.63 V 100 C, func and shift"),
    (r".*_TT\.lib", "timing view TT 0.70 V 25 C, func and shift"),
    (r".*_FF\.lib", "timing view FF 0.77 V 0 C, func and shift"),
    (r".*\.spef", "parasitics of the kit's one RC corner, for SS, TT and FF"),
]

if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9._-]*", args.run):
    print(f"views: run name '{args.run}' must be one word, as in VIEWS_RUN=pass-4")
    sys.exit(1)

# ============================================================================
# Generating commit
# ============================================================================

try:
    commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True,
                            capture_output=True, text=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], check=True,
                            capture_output=True, text=True).stdout
except (OSError, subprocess.CalledProcessError) as error:
    print(f"views: no generating commit: {error}")
    sys.exit(1)
if status.strip():
    commit += "-dirty"

# ============================================================================
# Files
# ============================================================================

expected = [os.path.basename(name) for name in args.files]
present = sorted(name for name in os.listdir(args.dir) if name != os.path.basename(args.out))
missing = [name for name in expected if not os.path.isfile(os.path.join(args.dir, name))]
extra = [name for name in present if name not in expected]
for name in missing:
    print(f"views: {name} is missing from {args.dir}")
for name in extra:
    print(f"views: {name} in {args.dir} is no hand-off view")
if missing or extra:
    sys.exit(1)

rows = []
for name in expected:
    path = os.path.join(args.dir, name)
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    content = next(text for pattern, text in CONTENTS if re.fullmatch(pattern, name))
    level = re.match(r"(.+?)(_(SS|TT|FF))?\.", name).group(1)
    rows.append([name, digest.hexdigest(), os.path.getsize(path), level, content, commit, args.run])

with open(args.out, "w", newline="") as manifest:
    writer = csv.writer(manifest, lineterminator="\n")
    writer.writerow(["file", "sha256", "bytes", "level", "content", "commit", "run"])
    writer.writerows(rows)
print(f"views: {args.out}: {len(rows)} views, commit {commit}, run {args.run}")
