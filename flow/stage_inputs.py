#!/usr/bin/env python3
# ============================================================================
# stage_inputs.py : flow settings and hook contents for each step
# ============================================================================
"""Write one file of inputs for each flow step, touched only when it changes.

The step's results depend on that file (config.mk), so a changed setting or
hook reruns the flow from the first step that reads it. Settings go to the
first step of the stages that variables.yaml lists for them; a hook goes to
the step that sources it. The level's own settings that the flow does not
know go to synthesis when named SYNTH_*, to the clock tree when named
CTS_*, else to the floorplan; any other
variable (the platform's, the command line's) counts only through the flow
settings that it feeds.
"""

import argparse
import hashlib
import re
import shlex
import sys
from pathlib import Path

import yaml

STAGE_STEPS = {
    "synth": "1_1_yosys_canonicalize",
    "floorplan": "2_1_floorplan",
    "place": "3_1_place_gp_skip_io",
    "cts": "4_1_cts",
    "grt": "5_1_grt",
    "route": "5_2_route",
    "final": "6_1_fill",
}
STAGE_ORDER = list(STAGE_STEPS)

HOOK_STEPS = {
    "FLOORPLAN": "2_1_floorplan",
    "MACRO_PLACE": "2_2_floorplan_macro",
    "TAPCELL": "2_3_floorplan_tapcell",
    "PDN": "2_4_floorplan_pdn",
    "GLOBAL_PLACE_SKIP_IO": "3_1_place_gp_skip_io",
    "IO_PLACEMENT": "3_2_place_iop",
    "GLOBAL_PLACE": "3_3_place_gp",
    "RESIZE": "3_4_place_resized",
    "DETAIL_PLACE": "3_5_place_dp",
    "REPAIR_TIMING_POST_PLACE": "3_6_place_repair_timing",
    "CTS": "4_1_cts",
    "GLOBAL_ROUTE": "5_1_grt",
    "DETAIL_ROUTE": "5_2_route",
    "FILLCELL": "5_3_fillcell",
    "DENSITY_FILL": "6_1_fill",
    "FINAL_REPORT": "6_report",
}
STEP_HOOKS = {
    "IO_CONSTRAINTS": "2_1_floorplan",
    "MACRO_PLACEMENT_TCL": "2_2_floorplan_macro",
    "TAPCELL_TCL": "2_3_floorplan_tapcell",
    "PDN_TCL": "2_4_floorplan_pdn",
    "FASTROUTE_TCL": "2_1_floorplan",
}

# Values that follow the state of the work area, not the settings
VOLATILE = re.compile(r"^(RESULTS_\w+|TIME_TEST|RUN_LOG_NAME_STEM|\w+_IS_VALID|NUM_CORES)$")

# Makefiles themselves; their settings are compared value by value
NOT_INPUTS = {"DESIGN_CONFIG", "DESIGN_DIR"}


def read_variables(path):
    variables = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'^export (\w+)="(.*)"$', line)
        if match:
            variables[match.group(1)] = match.group(2)
    return variables


def own_settings(paths):
    """Names that the level's make files export."""
    names = set()
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)", line)
            if match:
                names.add(match.group(1))
    return names


def step_of(name, stages):
    hook = re.match(r"^(?:PRE|POST)_(\w+)_TCL$", name)
    if hook and hook.group(1) in HOOK_STEPS:
        return HOOK_STEPS[hook.group(1)]
    if name in STEP_HOOKS:
        return STEP_HOOKS[name]
    default = ["floorplan"]
    if name.startswith("SYNTH_"):
        default = ["synth"]
    elif name.startswith("CTS_"):
        default = ["cts"]
    known = [stage for stage in stages.get(name, default) if stage in STAGE_STEPS]
    if "All stages" in stages.get(name, []):
        known = ["synth"]
    if not known:
        return None
    return STAGE_STEPS[min(known, key=STAGE_ORDER.index)]


def own_files(value, root):
    """Project files named in a value; their contents count as inputs."""
    files = []
    for word in shlex.split(value):
        path = Path(word)
        if not path.is_absolute():
            path = root / path
        try:
            relative = path.resolve().relative_to(root)
        except ValueError:
            continue
        if relative.parts and relative.parts[0] != "build" and path.is_file():
            files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vars", required=True, help="vars.sh written by the flow's 'make vars'")
    parser.add_argument("--variables-yaml", required=True)
    parser.add_argument("--config", action="append", required=True,
                        help="make file of the level's settings, one per option")
    parser.add_argument("--root", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    root = arguments.root.resolve()
    with open(arguments.variables_yaml) as stream:
        stages = {name: entry.get("stages", []) for name, entry in yaml.safe_load(stream).items()}

    own = own_settings(arguments.config)
    inputs = {}
    for name, value in sorted(read_variables(arguments.vars).items()):
        if VOLATILE.match(name) or name in NOT_INPUTS or (name not in stages and name not in own):
            continue
        step = step_of(name, stages)
        if step is None:
            continue
        lines = inputs.setdefault(step, [])
        lines.append(f"{name}={value}")
        for path in own_files(value, root):
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            lines.append(f"  {path.relative_to(root)} {digest}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    changed = []
    for step, lines in sorted(inputs.items()):
        target = arguments.out / f"{step}.inputs"
        text = "\n".join(lines) + "\n"
        if not target.is_file() or target.read_text() != text:
            target.write_text(text)
            changed.append(step)
    print("stage_inputs: " + (f"changed {' '.join(changed)}" if changed else "no change"))


if __name__ == "__main__":
    sys.exit(main())
