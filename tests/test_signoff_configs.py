"""Both sign-off configurations include the locked limits, since the lock check asks it only of the configuration
named after them."""

import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMITS = "signoff/cfr.limits.toml"
CONFIGURATIONS = ["signoff/cfr.toml", "signoff/cfr_step_scale.toml"]


def missing_limits(text):
    """What keeps a configuration from holding the locked limits, or None"""
    includes = tomllib.loads(text).get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    if LIMITS not in includes:
        return f"does not include {LIMITS}"
    return None


def test_configurations_include_the_limits():
    for name in CONFIGURATIONS:
        problem = missing_limits((ROOT / name).read_text())
        print(f"{name}: {problem or 'includes ' + LIMITS}")
        assert problem is None


def test_check_catches_a_dropped_include():
    text = (ROOT / "signoff/cfr_step_scale.toml").read_text().replace(f'"{LIMITS}", ', "")
    assert missing_limits(text) is not None
