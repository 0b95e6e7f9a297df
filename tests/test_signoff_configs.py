"""Each sign-off configuration includes its locked limits, and its modes name constraints at the limits' clocks."""

import re
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIGURATIONS = {
    "signoff/cfr.toml": "signoff/cfr.limits.toml",
    "signoff/cfr_step_scale.toml": "signoff/cfr.limits.toml",
    "signoff/cfr_1g25.toml": "signoff/cfr_1g25.limits.toml",
}
CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", re.MULTILINE)


def missing_limits(text, limits):
    """What keeps a configuration from holding its locked limits, or None"""
    includes = tomllib.loads(text).get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    if limits not in includes:
        return f"does not include {limits}"
    return None


def clock_mismatches(configuration, limits, sdc_text_of):
    """The clocks of each mode's constraints that differ from the limits' periods, as messages"""
    periods = {}
    for clock in limits["timing"]["clock"]:
        for mode in clock["modes"]:
            periods[(mode, clock["name"])] = clock["period_ns"] * 1000
    problems = []
    for mode in configuration.get("mode", []):
        found = {}
        for path in mode["sdc"]:
            found.update({name: float(period) for name, period in CLOCK.findall(sdc_text_of(path))})
        for name, period in found.items():
            expected = periods.get((mode["name"], name), periods.get((mode["name"], "*")))
            if expected is None or abs(period - expected) > 1e-6:
                problems.append(f"mode {mode['name']}: {name} at {period:g} ps, limits {expected} ps")
        if not found:
            problems.append(f"mode {mode['name']}: no create_clock in {mode['sdc']}")
    return problems


def sdc_text(path):
    """The constraints of a mode, from the repository or from a grade's copy when that has been written"""
    file = ROOT / path
    if file.is_file():
        return file.read_text()
    copy = re.match(r"build/cfr_1g25/src/(constraints/.*)", path)
    assert copy, f"{path} does not exist"
    text = (ROOT / copy.group(1)).read_text()
    for patch in ("grade/patch/clocks.patch",):
        for old, new in re.findall(r"^-(create_clock.*)\n\+(create_clock.*)$", (ROOT / patch).read_text(), re.MULTILINE):
            text = text.replace(old, new)
    return text


def test_configurations_include_their_limits():
    for name, limits in CONFIGURATIONS.items():
        problem = missing_limits((ROOT / name).read_text(), limits)
        print(f"{name}: {problem or 'includes ' + limits}")
        assert problem is None


def test_modes_read_the_limits_clocks():
    for name, limits in CONFIGURATIONS.items():
        configuration = tomllib.loads((ROOT / name).read_text())
        problems = clock_mismatches(configuration, tomllib.loads((ROOT / limits).read_text()), sdc_text)
        print(f"{name}: {', '.join(problems) or 'modes at the clocks of ' + limits}")
        assert [mode["name"] for mode in configuration["mode"]] == ["func", "shift"]
        assert not problems


def test_check_catches_a_dropped_include():
    text = (ROOT / "signoff/cfr_step_scale.toml").read_text().replace('"signoff/cfr.limits.toml", ', "")
    assert missing_limits(text, "signoff/cfr.limits.toml") is not None


def test_check_catches_the_grade_on_the_release_clocks():
    configuration = tomllib.loads((ROOT / "signoff/cfr_1g25.toml").read_text())
    configuration["mode"][0]["sdc"] = ["constraints/func.sdc"]
    limits = tomllib.loads((ROOT / "signoff/cfr_1g25.limits.toml").read_text())
    problems = clock_mismatches(configuration, limits, sdc_text)
    print(problems)
    assert "mode func: core_clk at 889 ps, limits 800.0 ps" in problems
