import tomllib
from pathlib import Path


def power_sources(path):
    """power.sources of a sign-off configuration, read through its includes."""
    seen = []
    pending = [Path(path)]
    while pending:
        current = pending.pop(0)
        if current in seen:
            continue
        seen.append(current)
        config = tomllib.loads(current.read_text())
        sources = config.get("power", {}).get("sources")
        if sources:
            return sources
        included = config.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            pending.append(Path(name))
    return {}
