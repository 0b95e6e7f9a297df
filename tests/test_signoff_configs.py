"""Every sign-off configuration includes its locked limits, since the lock check asks it only of the configuration
named after them."""

import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIGURATIONS = {
    "signoff/cfr.toml": "signoff/cfr.limits.toml",
    "signoff/cfr_step_scale.toml": "signoff/cfr.limits.toml",
    "signoff/cfr_1g25.toml": "signoff/cfr_1g25.limits.toml",
    "signoff/cfr_low_power.toml": "signoff/cfr_low_power.limits.toml",
    "signoff/cfr_1g25_low_power.toml": "signoff/cfr_1g25_low_power.limits.toml",
    "signoff/cfr_1g25_low_power_spares.toml": "signoff/cfr_1g25_low_power.limits.toml",
    "signoff/cfr_1g25_low_power_stop_event.toml": "signoff/cfr_1g25_low_power.limits.toml",
}


def missing_limits(text, limits):
    """What keeps a configuration from holding its locked limits, or None"""
    includes = tomllib.loads(text).get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    if limits not in includes:
        return f"does not include {limits}"
    return None


def test_configurations_include_their_limits():
    for name, limits in CONFIGURATIONS.items():
        problem = missing_limits((ROOT / name).read_text(), limits)
        print(f"{name}: {problem or 'includes ' + limits}")
        assert problem is None


def test_check_catches_a_dropped_include():
    text = (ROOT / "signoff/cfr_step_scale.toml").read_text().replace('"signoff/cfr.limits.toml", ', "")
    assert missing_limits(text, "signoff/cfr.limits.toml") is not None
