"""Inputs of a sign-off run, as its report.json lists them"""
import tomllib
from pathlib import Path


# Final DEF among a run's inputs
# A run that also reads another layout of the level, such as the base of a metal-only change, lists
# more than one DEF of the level. The one that the run's configuration names under [files] is then
# taken.
def layout_defs(report, names):
    if len(names) < 2:
        return names
    config = Path(__file__).resolve().parents[1] / "signoff" / f"{report.get('name')}.toml"
    if not config.is_file():
        return names
    named = tomllib.loads(config.read_text()).get("files", {}).get("def")
    return [name for name in names if name == named]
