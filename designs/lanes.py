#!/usr/bin/env python3
# =============================================================================
# lanes.py : design description of a level at another LANES
# =============================================================================

import argparse
import json
import pathlib

# short run lists: the packing and line rates, data against the model
RUNS = {
    "so_cluster": ["+test=workload", "+test=banks", "+test=layout", "+test=random +seed=1"],
    "tropea_so": ["+test=workload", "+test=layout", "+test=one_attribute", "+test=random +seed=1"],
}

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(RUNS))
parser.add_argument("lanes", type=int, choices=(2, 3, 4))
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

design = json.loads(pathlib.Path(f"designs/{args.level}.json").read_text())
design["defines"] = {"SO_LANES": args.lanes}
design["bench"]["plusargs"] = RUNS[args.level]

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(json.dumps(design, indent=2) + "\n")
