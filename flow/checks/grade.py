# ============================================================================
# grade.py    speed grade folders and functional clock period
# ============================================================================

import json
import os
import tomllib
from pathlib import Path

SUFFIXES = {"": "", "1000": "_1000"}
TOLERANCE_PS = 0.01


def add_option(parser):
    parser.add_argument("--grade", default=os.environ.get("GRADE", ""), choices=sorted(SUFFIXES),
                        help="speed grade: empty for 937.5 MHz, 1000 for 1000 MHz")


def name(level, grade):
    """Sign-off name and build folder name of a level in a grade"""
    return level + SUFFIXES[grade]


def build(level, grade):
    return Path("build") / name(level, grade)


def signoff_run(level, grade):
    return Path("build/signoff") / name(level, grade)


def checks(grade):
    return Path(f"build/checks{SUFFIXES[grade]}")


def handoff(grade):
    return Path(f"build/handoff{SUFFIXES[grade]}")


def session_environment(grade, **settings):
    """Environment of an OpenROAD or OpenSTA session, with the grade the check was given"""
    return dict(os.environ, GRADE=grade, **settings)


# ----------------------------------------------------------------------------
# Period of the locked limits
# ----------------------------------------------------------------------------

def limit_ps(level, grade):
    """The func clock period of the level's limits in ps, and the limits' name or what went wrong"""
    path = Path("signoff") / f"{name(level, grade)}.limits.toml"
    try:
        limits = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        return None, f"{path} unread: {error}"
    periods = [clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("modes") == ["func"]]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)):
        return None, f"{path} holds {len(periods)} func clocks with a period, 1 due"
    return 1000.0 * periods[0], path.name.removesuffix(".toml")


def judge_period(level, grade, used_ps):
    """A session's period against the limits: passed, measured and limit texts"""
    limit, source = limit_ps(level, grade)
    if limit is None:
        return False, "", source
    measured = "no period" if used_ps is None else f"{used_ps:.2f} ps"
    return used_ps is not None and abs(used_ps - limit) <= TOLERANCE_PS, measured, f"{limit:.2f} ps, {source}"


def judge_run(level, grade, report_path):
    """A sign-off report's name and period against the grade: passed, measured and limit texts"""
    limit, source = limit_ps(level, grade)
    if limit is None:
        return False, "", source
    due = name(level, grade)
    try:
        report = json.loads(Path(report_path).read_text())
        run, period = report.get("name"), report.get("figures", {}).get("period_ns")
    except (OSError, ValueError, AttributeError) as error:
        return False, f"{report_path} unread: {error}", f"{due} at {limit:.2f} ps"
    used = 1000.0 * period if isinstance(period, (int, float)) else None
    measured = f"{run} at " + ("no period" if used is None else f"{used:.2f} ps")
    passed = run == due and used is not None and abs(used - limit) <= TOLERANCE_PS
    return passed, measured, f"{due} at {limit:.2f} ps"
