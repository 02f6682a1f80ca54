#!/usr/bin/env python3
# ============================================================================
# check_timing_model.py : Liberty views against flat timing
# ============================================================================

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PORT_TIMING = ROOT / "scripts" / "port_timing.tcl"
CORNERS = ("slow", "typ", "fast")

# An arc may lie 10 ps from flat timing. That is 2.2% of the 445 ps bank
# budget, the tightest that the slice times against the view, and a third
# of the 33 ps setup uncertainty. It lies above what the view loses by
# construction (scalar checks at an ideal input edge, and at the top the
# partition's own view inside), and below the 25 ps that a driving cell
# left in the view's SDC adds to every arc.
TOLERANCE_PS = 10.0

# Resets asserted asynchronously and released through a synchronizer. The
# level's SDC checks no removal on them, so their views have no hold arc.
ASYNCHRONOUS = {"rsc_top": ["rst_core_n", "rst_cfg_n", "rst_ref_n"], "rsc_part": []}

# Which way a difference (view less flat) is optimistic for the slice
OPTIMISTIC = {"setup": -1, "hold": -1, "late": -1, "early": +1}
KINDS = {"setup": "input setup", "hold": "input hold", "late": "clock to output late",
         "early": "clock to output early"}


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

def port_timing(side, corner, arguments, work):
    result = work / f"{side}_{corner}.tsv"
    log = work / f"{side}_{corner}.log"
    result.unlink(missing_ok=True)
    level_out = arguments.top_out if arguments.level == "rsc_top" else arguments.part_out
    environment = dict(os.environ, PORT_LEVEL=arguments.level, PORT_SIDE=side, PORT_CORNER=corner,
                       PORT_RESULT=str(result), PORT_WORK=str(work), PORT_PLATFORM=arguments.platform,
                       PORT_OUT=level_out, PORT_PART_OUT=arguments.part_out,
                       PORT_MODEL=str(Path(arguments.models) / f"{arguments.level}_{corner}.lib"),
                       PORT_MODEL_EARLY=str(Path(arguments.models) / f"{arguments.level}_{corner}_early.lib"),
                       PORT_ASYNCHRONOUS=" ".join(ASYNCHRONOUS[arguments.level]),
                       PORT_DERATES=str(Path(arguments.constraints or
                                             ROOT / "constraints" / f"{arguments.level}.sdc").resolve()))
    command = ["sta", "-no_splash", "-threads", str(arguments.threads), "-exit", str(PORT_TIMING)]
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                  timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"the {side} session did not end within {arguments.timeout} s, see {log}")
    text = log.read_text(errors="replace")
    if done.returncode != 0 or f"port_timing: {side} {corner} done" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        raise RuntimeError(f"the {side} session ended with exit {done.returncode}"
                           f"{': ' + errors[-1] if errors else ''}, see {log}")
    arcs, ports, extra = {}, [], []
    for line in result.read_text().splitlines():
        words = line.split("\t")
        if words[0] in KINDS:
            arcs[tuple(words[:4])] = float(words[4])
        elif words[0] == "ports":
            ports = words[1:]
        elif words[0] == "latency":
            extra.append(words)
        else:
            raise RuntimeError(f"unread line in {result}: {line}")
    extra += [["parasitics", line] for line in text.splitlines() if line.startswith("parasitics:")]
    return arcs, ports, extra


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def listing(keys):
    return "; ".join(f"{KINDS[key[0]]} {key[1]} {key[3]} on {key[2]}" for key in keys[:5])


def compare(name, model, flat, ports, report):
    if not flat:
        report(name, False, "no arc was timed")
        return
    keys = sorted(set(model) | set(flat))
    missing = [key for key in keys if key not in model]
    unknown = [key for key in keys if key not in flat]
    both = [key for key in keys if key in model and key in flat]
    untimed = [port for port in ports if not any(key[1] == port for key in keys)]

    print(f"{name}: {len(both)} arcs on {len({key[1] for key in both})} ports in both, "
          f"{len(missing)} only in flat timing, {len(unknown)} only in the view")
    if untimed:
        print(f"{name}: {len(untimed)} ports without an arc on either side: {', '.join(untimed[:10])}")
    print(f"  {'arc':<24} {'count':>6} {'mean':>8} {'optimistic':>11} {'pessimistic':>12}   worst port")
    over = []
    for kind, label in KINDS.items():
        differences = [(model[key] - flat[key], key) for key in both if key[0] == kind]
        if not differences:
            continue
        sign = OPTIMISTIC[kind]
        mean = sum(value for value, _ in differences) / len(differences)
        optimistic = max(0.0, max(sign * value for value, _ in differences))
        pessimistic = max(0.0, max(-sign * value for value, _ in differences))
        worst = max(differences, key=lambda item: abs(item[0]))[1]
        print(f"  {label:<24} {len(differences):>6} {mean:>+8.1f} {optimistic:>11.1f} {pessimistic:>12.1f}   "
              f"{worst[1]} {worst[3]} on {worst[2]}: view {model[worst]:.1f}, flat {flat[worst]:.1f} ps")
        over += [(value, key) for value, key in differences if abs(value) > TOLERANCE_PS]

    failures = []
    if over:
        over.sort(key=lambda item: -abs(item[0]))
        listed = "; ".join(f"{KINDS[key[0]]} {key[1]} {key[3]} on {key[2]} {value:+.1f} ps"
                           for value, key in over[:10])
        failures.append(f"{len(over)} arcs differ by more than {TOLERANCE_PS:g} ps: {listed}")
    if missing:
        failures.append(f"{len(missing)} flat arcs missing from the model: {listing(missing)}")
    if unknown:
        failures.append(f"{len(unknown)} arcs of the view with no flat path: {listing(unknown)}")
    report(name, not failures, " | ".join(failures) if failures else
           f"{len(both)} arcs within {TOLERANCE_PS:g} ps")


def main():
    parser = argparse.ArgumentParser(description="Liberty views of a level against flat timing of "
                                                 "the signed-off netlists and parasitics, with the "
                                                 "level's on-chip variation")
    parser.add_argument("--level", choices=sorted(ASYNCHRONOUS), default="rsc_top")
    parser.add_argument("--models", required=True, help="folder of LEVEL_CORNER.lib and LEVEL_CORNER_early.lib")
    parser.add_argument("--top-out", default=str(ROOT / "build" / "signoff" / "rsc_top"),
                        help="sign-off folder of the top, with layout/final.v and parasitics/")
    parser.add_argument("--part-out", default=str(ROOT / "build" / "signoff" / "rsc_part"),
                        help="sign-off folder of the partition")
    parser.add_argument("--constraints", help="SDC whose On-chip variation section the flat side takes; "
                                              "default: the level's own, constraints/LEVEL.sdc")
    parser.add_argument("--platform", default=str(ROOT / "build" / "platform" / "asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--corner", action="append", choices=CORNERS, help="default: all three")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    failed = []

    def report(name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        if not passed:
            failed.append(name)

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for corner in arguments.corner or CORNERS:
        name = f"timing_model {arguments.level} {corner}"
        try:
            model, _, _ = port_timing("model", corner, arguments, work)
            flat, ports, extra = port_timing("flat", corner, arguments, work)
            for words in extra:
                if words[0] == "latency":
                    clock, count, early, mean, late = words[1:]
                    print(f"{corner}: {clock} flat latency to {count} registers "
                          f"{float(early):.1f} to {float(late):.1f} ps, mean {float(mean):.1f} ps")
                else:
                    print(f"{corner}: {words[1]}")
            compare(name, model, flat, ports, report)
        except (OSError, RuntimeError, ValueError) as error:
            report(name, False, f"cannot check: {error}")
    print(f"check_timing_model: {'FAIL, ' + str(len(failed)) + ' failed' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
