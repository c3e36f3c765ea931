import json
import sys
import tomllib
from pathlib import Path


def fail(message):
    sys.exit(f"power-drop: {message}")


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


config_path, bank_report, bank_netlist, volts, bump_um, out = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), float(sys.argv[5]), Path(sys.argv[6])

# configuration and the files it includes
config = load(config_path)
includes = config.get("include", [])
power = {}
limits = {}
for table in [config] + [load(path) for path in ([includes] if isinstance(includes, str) else includes)]:
    power.update(table.get("power", {}))
    limits.update(table.get("limits", {}))

drop_limit = limits.get("ir_drop_pct")
if not number(drop_limit):
    fail(f"{config_path} and its includes set no [limits] ir_drop_pct")
macro_mw = power.get("macro_mw", {})
if not macro_mw or not all(number(value) for value in macro_mw.values()):
    fail(f"{config_path} and its includes set no [power] macro_mw figures")

# the bank's own sign-off figure
try:
    with open(bank_report) as handle:
        report = json.load(handle)
except (OSError, json.JSONDecodeError) as error:
    fail(f"no power figure of tss_bank: cannot read {bank_report} ({error})")
figures = {name: figure.get("value") for name, figure in report.get("checks", {}).get("power", {}).get("figures", {}).items()}
total_mw = figures.get("power_mw")
macros_mw = figures.get("macro_power_mw")
if report.get("name") != "tss_bank" or not number(total_mw) or total_mw <= 0 or not number(macros_mw):
    fail(f"{bank_report} holds no power_mw and macro_power_mw figures of tss_bank")

# The bank's run adds each RAM's Liberty power to the specification's figure, so its RAMs are taken
# out and counted again at the specification's figure alone, as the top's RAMs are.
try:
    cells = [line.split()[0] for line in open(bank_netlist) if line.strip()]
except OSError as error:
    fail(f"cannot read the bank's netlist {bank_netlist}: {error}")
rams = {name: cells.count(name) for name in macro_mw if cells.count(name)}
if not rams:
    fail(f"{bank_netlist} holds no RAM of {', '.join(macro_mw)}")
bank_mw = total_mw - macros_mw + sum(macro_mw[name] * count for name, count in rams.items())
print(f"power-drop: tss_bank {bank_mw:.2f} mW, its run's {total_mw:.2f} mW less {macros_mw:.2f} mW of RAMs, "
      f"plus {', '.join(f'{count} x {macro_mw[name]} mW' for name, count in rams.items())}")

# one file a rail, each line "x, y, size, voltage" in um and V
# PSM's file names no layer: it joins every source to the rail's top layer, so each rail's bumps
# must all be on one layer, which power_drop.tcl compares with the grid.
out.mkdir(parents=True, exist_ok=True)
rails = []
for rail, voltage in (("VDD", volts), ("VSS", 0.0)):
    bumps = power.get("sources", {}).get(rail)
    if not bumps:
        fail(f"{config_path} lists no [power] sources.{rail}")
    for bump in bumps:
        if not (isinstance(bump, list) and len(bump) == 3 and isinstance(bump[0], str) and number(bump[1]) and number(bump[2])):
            fail(f"{config_path}: sources.{rail} entry {bump} is not [layer, x, y]")
    layers = sorted({bump[0] for bump in bumps})
    if len(layers) != 1:
        fail(f"{config_path}: sources.{rail} are on {', '.join(layers)}, not on one layer")
    path = (out / f"{rail}.vsrc").resolve()
    path.write_text("".join(f"{x}, {y}, {bump_um}, {voltage}\n" for _, x, y in bumps))
    rails.append((rail, layers[0], len(bumps), path))
    print(f"power-drop: {len(bumps)} sources of {rail} on {layers[0]} from {config_path}")

(out / "settings.tcl").write_text(
    f"set drop_limit {drop_limit}\n"
    f"set volts {volts}\n"
    f"set bank_mw {bank_mw}\n"
    f"set bank_verdict {report.get('verdict', 'none')}\n"
    f"set macro_mw {{{' '.join(f'{name} {value}' for name, value in macro_mw.items())}}}\n"
    f"set rails {{{' '.join(f'{{{rail} {layer} {count} {path}}}' for rail, layer, count, path in rails)}}}\n"
)
