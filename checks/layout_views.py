"""Kit views and placed-cell figures shared by the project's own checks."""

import os
import re
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from def_reader import read_def  # noqa: E402

PLATFORM_DIR = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM_DIR, "lib", "NLDM")
MACROS = ("fakeram_256x128", "fakeram7_128x64")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# Liberty families and the release of each that the platform uses at every corner
LIB_FAMILIES = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))


def lef_files():
    files = [os.path.join(PLATFORM_DIR, "lef", "asap7_tech_1x_201209.lef")]
    files += [os.path.join(PLATFORM_DIR, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    files += [os.path.join(PLATFORM_DIR, "lef", f"{macro}.lef") for macro in MACROS]
    return files


def lib_files(corner):
    """Standard cells of every flavour at one corner, then the macros' typical-only views."""
    files = [os.path.join(LIB_DIR, f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{release}")
             for vt in ("LVT", "RVT", "SLVT") for family, release in LIB_FAMILIES]
    files += [os.path.join(LIB_DIR, f"{macro}.lib") for macro in MACROS]
    return files


def missing_files(paths):
    return [path for path in paths if not os.path.exists(path)]


def cell_sizes():
    sizes = {}
    site_height = None
    for path in lef_files():
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
        found = re.search(r"^SITE asap7sc7p5t.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text, re.S | re.M)
        if found:
            site_height = float(found.group(1))
    return sizes, site_height


def flavour(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return found.group(1) if found else None


@dataclass
class Layout:
    path: str
    design: object
    sizes: dict
    core: tuple
    routed: bool

    @property
    def core_area(self):
        x0, y0, x1, y1 = self.core
        return (x1 - x0) * (y1 - y0)

    def area(self, master):
        width, height = self.sizes[master]
        return width * height

    def standard_cells(self):
        """Placed standard cells without taps, fill and decap, as (name, master)."""
        return [(name, c.master) for name, c in self.design.components.items()
                if c.master not in MACROS and not c.master.startswith(PHYSICAL_ONLY)]

    def stage(self):
        return "routed" if self.routed else "placed, not routed"


def read_layout(path, nets=False):
    """The DEF's components, with the core taken as the box round its rows."""
    if not os.path.exists(path):
        raise SystemExit(f"FAIL cannot read {path}: no such file")
    design = read_def(path, nets=nets)
    if not design.components:
        raise SystemExit(f"FAIL {path} has no components")
    if not design.rows:
        raise SystemExit(f"FAIL {path} has no rows, so the core is unknown")
    sizes, site_height = cell_sizes()
    if site_height is None:
        raise SystemExit("FAIL no site height in the kit's LEF")
    unknown = sorted({c.master for c in design.components.values() if c.master not in sizes})
    if unknown:
        raise SystemExit(f"FAIL {len(unknown)} masters have no LEF size, first {unknown[0]}")
    units = design.units
    x0 = min(row[1] for row in design.rows) / units
    y0 = min(row[2] for row in design.rows) / units
    x1 = max(row[1] + row[4] * row[6] for row in design.rows) / units
    y1 = max(row[2] / units + site_height for row in design.rows)
    return Layout(path, design, sizes, (x0, y0, x1, y1), has_signal_routes(path))


def has_signal_routes(path):
    in_nets = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                return False
            elif in_nets and re.search(r"\b(ROUTED|FIXED)\s+M\d", line):
                return True
    return False
