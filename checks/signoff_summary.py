#!/usr/bin/env python3
# Sign-off summary

import json
import os
import re
import subprocess
import sys
import time


class Unparsed(Exception):
    pass


def slack(value):
    return f"{value:+.3f} ns"


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def fresh(path, start):
    """Fail on a report that a step should have written but is older than the step"""
    if not os.path.isfile(path):
        raise Unparsed(f"no {path}")
    if start is not None and os.path.getmtime(path) < start - 1:
        raise Unparsed(f"{path} is older than the step")
    return read(path)


def last_match(pattern, text, what):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise Unparsed(f"no {what} in the log")
    return found[-1]


def verdict_line(name, log):
    return last_match(rf"^{name} (PASS|FAIL)$", log, f"'{name} PASS|FAIL' line") == "PASS"


# Judges, one for each kind of step
# Each takes the step's log, start time and exit status, and returns whether its log and reports show a pass
# and the key figure. Unparsed makes the step a FAIL.
def judge_flow(level):
    def judge(log, start, code):
        report = f"build/{level}/reports/final_slack.rpt"
        if code != "0":
            failed = re.findall(r"^make(?:\[\d+\])?: \*\*\* \[(.*?)\] Error", log, re.MULTILINE)
            if failed:
                return False, f"stopped at {failed[0]}"
            lines = log.strip().splitlines()
            return False, f"stopped, last line '{lines[-1][:80] if lines else ''}'"
        rows = re.findall(r"^(slow|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$",
                          read(report) or "", re.MULTILINE)
        if len(rows) != 2:
            raise Unparsed(f"no slow and fast rows in {report}")
        if not os.path.isfile(f"build/{level}/final.gds"):
            raise Unparsed(f"no build/{level}/final.gds")
        setup = min(float(row[1]) for row in rows)
        hold = min(float(row[3]) for row in rows)
        return True, f"final.gds written, flow's own timing setup {slack(setup)}, hold {slack(hold)}"
    return judge


def judge_signoff(level):
    def judge(log, start, code):
        lines = [line.strip() for line in log.splitlines() if line.strip()]
        last = lines[-1] if lines else ""
        # The verdict line is 'SIGNOFF VERDICT NAME...', with the checks that failed or did not apply after it
        match = re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR) " + re.escape(level) + r"\b", last)
        if not match:
            raise Unparsed(f"last line is not the verdict of {level}: '{last[:60]}'")
        verdict = match.group(1)
        path = f"build/signoff/{level}/report.json"
        try:
            report = json.loads(fresh(path, start))
            figures = report["figures"]
            setup, hold = float(figures["setup_slack_ns"]), float(figures["hold_slack_ns"])
        except (TypeError, ValueError, KeyError) as error:
            raise Unparsed(f"SIGNOFF {verdict}, no slack figures in {path} ({error!r})")
        failed = [name for name, check in report.get("checks", {}).items() if check.get("status") == "fail"]
        figure = f"SIGNOFF {verdict}, setup {slack(setup)}, hold {slack(hold)}"
        if failed:
            figure += f", failed: {' '.join(failed)}"
        return verdict == "PASS" and report.get("verdict") == "PASS" and not failed, figure
    return judge


def judge_scan_shift(log, start, code):
    passed = verdict_line("SCAN SHIFT", log)
    detector = last_match(r"^scan: detector chain lengths (.*)$", log, "detector chain lengths").split()
    top = last_match(r"^scan: top chain lengths (.*)$", log, "top chain lengths").split()
    flops = last_match(r"^scan: detector chains hold (\d+) flops", log, "detector flop count")
    own = last_match(r"^scan: top chains 48 to 55 hold (\d+) flops", log, "top flop count")
    return passed, f"detector {len(detector)} chains of {flops} flops, top {len(top)} chains with {own} own flops"


def judge_xprop(log, start, code):
    passed = verdict_line("XPROP", log)
    known = re.findall(r"^xprop: (rtl|netlist) reset: every control output known from cycle (\d+) after release, "
                       r"limit (\d+)", log, re.MULTILINE)
    if not known:
        failed = re.findall(r"^xprop: the (\w+) failed", log, re.MULTILINE)
        if passed or not failed:
            raise Unparsed("no reset result in the log")
        return False, f"the {' and '.join(failed)} failed"
    figure = ", ".join(f"{view.replace('rtl', 'RTL')} known from cycle {cycle}" for view, cycle, limit in known)
    return passed, f"{figure} (limit {known[0][2]})"


def judge_bist(log, start, code):
    passed = verdict_line("BIST NETLIST", log)
    good = last_match(r"^bist: good bist_done after (\d+) cycles, limit (\d+), bist_fail (\d)", log,
                      "good session result")
    stuck = last_match(r"^bist: stuck bist_done after \d+ cycles, limit \d+, bist_fail (\d)", log,
                       "stuck session result")
    return passed, f"bist_done after {good[0]} cycles (limit {good[1]}), bist_fail {good[2]}, stuck copy bist_fail {stuck}"


def judge_flat(folder):
    def judge(log, start, code):
        passed = verdict_line("FLAT TIMING", log)
        report = f"{folder}/summary.rpt"
        text = fresh(report, start)
        rows = re.findall(r"^(func|bist|shift)\s+(slow|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$",
                          text, re.MULTILINE)
        if len(rows) != 6:
            raise Unparsed(f"{len(rows)} of 6 mode and corner rows in {report}")
        setup = min(rows, key=lambda row: float(row[2]))
        hold = min(rows, key=lambda row: float(row[4]))
        revision = re.search(r"Liberty revision ([\d.]+)", text)
        figure = (f"setup {slack(float(setup[2]))} ({setup[0]} {setup[1]}), "
                  f"hold {slack(float(hold[4]))} ({hold[0]} {hold[1]})")
        if revision:
            figure += f", Liberty {revision.group(1)}"
        return passed, figure
    return judge


def judge_ir(top):
    def judge(log, start, code):
        passed = verdict_line("IR BIST", log)
        found = re.findall(r"^ir_bist: (\w+) power [\d.]+ mW, macros [\d.]+ mW, "
                           r"drop ([\d.]+ % \([\d.]+ mV\))", log, re.MULTILINE)
        drops = dict(found)
        if set(drops) != {"msdd_detector", top}:
            raise Unparsed(f"drop of {' and '.join(sorted(drops)) or 'neither level'}, not of msdd_detector and {top}")
        return passed, f"worst drop detector {drops['msdd_detector']}, top {drops[top]} ({top})"
    return judge


def judge_power_sources(log, start, code):
    passed = verdict_line("POWER SOURCES", log)
    found = dict(re.findall(r"^power_sources: (VDD|VSS), (\d+) stripes", log, re.MULTILINE))
    if set(found) != {"VDD", "VSS"}:
        raise Unparsed("stripe counts of VDD and VSS")
    return passed, f"feed at both ends of {found['VDD']} VDD and {found['VSS']} VSS TopMetal2 stripes"


def judge_views(log, start, code):
    passed = {level: bool(re.search(rf"^views check: {level} passed", log, re.MULTILINE))
              for level in ("msdd_detector", "msdd_top")}
    manifest = last_match(r"^manifest: (\d+ views of commit \S+)", log, "manifest line")
    return all(passed.values()), f"{manifest}, read-back check passed at " + \
        (" and ".join(level for level, ok in passed.items() if ok) or "neither level")


def judge_antenna(log, start, code):
    passed = verdict_line("ANTENNA STRICT", log)
    markers = last_match(r"^antenna: (\d+) markers in all$", log, "marker count")
    return passed, f"{markers} markers on the merged top"


def judge_tm2(log, start, code):
    passed = verdict_line("TM2 SPACING", log)
    faults = re.findall(r"^tm2: (no GDS at .*|cannot read .*|top cell .* not found .*|.* has no klayout module|"
                        r"\S+: no TopMetal2 shapes .* cannot run)$", log, re.MULTILINE)
    if faults and not passed:
        return False, f"could not run: {', '.join(faults)}"
    counts = dict(re.findall(r"^tm2: (msdd_top|msdd_detector): violations: (\d+)", log, re.MULTILINE))
    if set(counts) != {"msdd_top", "msdd_detector"}:
        raise Unparsed(f"violations of {' and '.join(sorted(counts)) or 'neither level'} only")
    worst = last_match(r"^tm2: msdd_top: worst wide-line spacing: (.*)$", log, "worst wide-line spacing")
    detector = "no TopMetal2" if "msdd_detector: violations: 0, no TopMetal2" in log else "checked"
    return passed, (f"top {counts['msdd_top']} violations (wide-line spacing: {worst}), "
                    f"detector {counts['msdd_detector']} violations ({detector})")


def judge_spare_check(log, start, code):
    found = re.findall(r"^spare check: (PASS|FAIL) on (\w+), (\d+) modules, spare area ([\d.]+ %), \d+ registers, "
                       r"worst ([\d.]+ um)", log, re.MULTILINE)
    levels = {level: (verdict, modules, area, worst) for verdict, level, modules, area, worst in found}
    if set(levels) != {"msdd_detector", "msdd_top"}:
        raise Unparsed(f"spare check of {' and '.join(sorted(levels)) or 'neither level'} only")
    passed = all(verdict == "PASS" for verdict, *_ in levels.values())
    return passed, ", ".join(f"{'detector' if level == 'msdd_detector' else 'top'} {modules} modules, {area}, "
                             f"reach {worst}" for level, (verdict, modules, area, worst) in sorted(levels.items()))


def judge_layout_checks(log, start, code):
    failures = re.findall(r"^(floorplan check: \d+ failures|route check: \d+ failures in \w+ mode)$", log, re.MULTILINE)
    floorplan = re.search(r"^floorplan check: passed$", log, re.MULTILINE)
    modes = re.findall(r"^route check: passed in (\w+) mode$", log, re.MULTILINE)
    if failures:
        return False, ", ".join(failures)
    if not floorplan or sorted(modes) != ["bist", "func", "shift"]:
        raise Unparsed("no floorplan verdict and route verdict in func, bist and shift mode")
    return True, "floorplan and scan check passed, route check passed in func, bist and shift mode"


def judge_power(log, start, code):
    found = re.findall(r"^power idle: (detector|top): ([\d.]+) mW against ([\d.]+) mW, ([\d.]+)% \(at most \d+%\) "
                       r"(PASS|FAIL)$", log, re.MULTILINE)
    levels = {level: (measured, reference, share, verdict) for level, measured, reference, share, verdict in found}
    if set(levels) != {"detector", "top"}:
        raise Unparsed(f"idle power of {' and '.join(sorted(levels)) or 'neither level'} only")
    passed = all(verdict == "PASS" for *_, verdict in levels.values())
    return passed, ", ".join(f"{level} idle {measured} mW, {share}% of {reference} mW"
                             for level, (measured, reference, share, verdict) in sorted(levels.items()))


# Judges of the steps, for the release that the run signed off
# The settings name the release's detector, top and levels, and there is one flow step for each level.
def judges(release):
    found = {f"flow-{level}": judge_flow(level) for level in release["levels"]}
    found.update({
        "signoff-detector": judge_signoff(release["detector"]),
        "signoff-top": judge_signoff(release["top"]),
        "scan-shift": judge_scan_shift,
        "xprop": judge_xprop,
        "bist-netlist": judge_bist,
        "flat": judge_flat("build/checks/flat_timing"),
        "flat-kit": judge_flat("build/checks/flat_timing_kit"),
        "ir-bist": judge_ir(release["top"]),
        "power-sources": judge_power_sources,
        "views": judge_views,
        "antenna": judge_antenna,
        "tm2": judge_tm2,
        "layout-checks-detector": judge_layout_checks,
        "layout-checks-top": judge_layout_checks,
    })
    if release["spare_levels"]:
        found["spare-check"] = judge_spare_check
    found["power"] = judge_power
    return found


def read_release(settings):
    """The release named in the settings, or None when they name no release, detector, top or levels, or a
    detector or top outside the levels"""
    release = {
        "name": settings.get("release", "").strip(),
        "detector": settings.get("detector", "").strip(),
        "top": settings.get("top_level", "").strip(),
        "levels": settings.get("levels", "").split(),
        "spare_levels": settings.get("spare_levels", "").split(),
    }
    if not (release["name"] and release["detector"] and release["top"]):
        return None
    if not {release["detector"], release["top"], *release["spare_levels"]} <= set(release["levels"]):
        return None
    return release


def judge_step(folder, name, release):
    """Verdict, figure and seconds of one step"""
    blocked = read(f"{folder}/not_run")
    if blocked is not None:
        return "NOT RUN", f"needs {' and '.join(blocked.split())} to pass first", "-"
    seconds = (read(f"{folder}/seconds") or "").strip() or "-"
    log = read(f"{folder}/log")
    code = (read(f"{folder}/exit") or "").strip()
    if log is None or not code.isdigit():
        return "FAIL", "could not run: no log or exit status, so the step was cut short", seconds
    missing = re.search(r"No rule to make target '([^']+)'\.\s+Stop\.", log)
    if missing:
        return "FAIL", f"could not run: no make target {missing.group(1)}", seconds
    if release is None:
        return "FAIL", ("could not judge: the settings name no release, detector, top or levels, "
                        "or a detector or top outside the levels"), seconds
    found = judges(release)
    if name not in found:
        return "FAIL", f"could not run: no step named {name}", seconds
    start_text = read(f"{folder}/start")
    start = float(start_text) if start_text and start_text.strip().isdigit() else None
    try:
        passed, figure = found[name](log, start, code)
    except Unparsed as error:
        return "FAIL", f"exit {code}, figure not found: {error}", seconds
    if code != "0":
        return "FAIL", f"exit {code}, {figure}", seconds
    return ("PASS" if passed else "FAIL"), figure, seconds


def revision():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {commit}" + (" with uncommitted changes" if dirty else "")


def main():
    folder, summary_path = sys.argv[1], sys.argv[2]
    settings = dict(line.split("=", 1) for line in (read(f"{folder}/settings") or "").splitlines() if "=" in line)
    order = (read(f"{folder}/order") or "").split()
    every = settings.get("all_steps", "").split()
    partial = sorted(set(every) - set(order), key=every.index) if every else []

    # Judge each step
    release = read_release(settings)
    rows = [(name, *judge_step(f"{folder}/{name}", name, release)) for name in order]
    counts = {verdict: sum(1 for row in rows if row[1] == verdict) for verdict in ("PASS", "FAIL", "NOT RUN")}
    if not rows or counts["FAIL"] or counts["NOT RUN"]:
        overall = "FAIL"
    else:
        overall = "PARTIAL" if partial else "PASS"

    # Write the table
    width = max([len("step")] + [len(row[0]) for row in rows])
    threads = settings.get("threads", "an unknown number of")
    named = (f"release {release['name']}, top {release['top']} with detector {release['detector']}" if release
             else "no release named")
    lines = [f"Sign-off summary of {revision()}, {named}, "
             f"{threads} thread{'' if threads == '1' else 's'}, {time.strftime('%Y-%m-%d %H:%M')}"]
    if settings.get("signoff_args"):
        lines.append(f"Sign-off runs with {settings['signoff_args']}")
    if partial:
        lines.append(f"Steps left out by SIGNOFF_STEPS: {' '.join(partial)}")
    lines.append("")
    lines.append(f"{'step':<{width}}  {'verdict':<7}  {'seconds':>7}  figure")
    for name, verdict, figure, seconds in rows:
        lines.append(f"{name:<{width}}  {verdict:<7}  {seconds:>7}  {figure}")
    lines.append("")
    lines.append(f"{len(rows)} step{'' if len(rows) == 1 else 's'}: {counts['PASS']} passed, {counts['FAIL']} failed, "
                 f"{counts['NOT RUN']} not run")
    lines.append(f"MAKE SIGNOFF {overall}")
    text = "\n".join(lines) + "\n"
    with open(summary_path, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"summary in {summary_path}, step logs in {folder}")
    return 1 if overall == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
