# ==========================================================================
# spare_plan.py
# Spare-cell plan: cluster mix, sites and instance names
# ==========================================================================

import re

PLAN = "flow/spare_plan.tsv"
LOOKS_SPARE = re.compile(r"^spare_")


class PlanError(Exception):
    pass


def cluster_name(x, y):
    # Tcl's round() takes halves away from zero, Python's to even
    return f"spare_x{int(x + 0.5):03d}_y{int(y + 0.5):03d}"


class SparePlan:
    def __init__(self, path=PLAN):
        self.path = path
        self.mix = []
        self.bound = None
        self.radius = None
        lines = {}
        try:
            with open(path) as plan:
                text = plan.read()
        except OSError as error:
            raise PlanError(f"cannot read the spare plan: {error}")

        for number, line in enumerate(text.splitlines(), start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "cell" and len(words) == 4:
                    self.mix.append((words[1], words[2], int(words[3])))
                elif words[0] == "grid" and len(words) == 6:
                    region, axis = words[1], words[2]
                    if axis not in ("x", "y") or axis in lines.get(region, {}):
                        raise ValueError
                    lines.setdefault(region, {})[axis] = (float(words[3]), float(words[4]), int(words[5]))
                elif words[0] == "bound" and len(words) == 2 and self.bound is None:
                    self.bound = float(words[1])
                elif words[0] == "radius" and len(words) == 2 and self.radius is None:
                    self.radius = float(words[1])
                else:
                    raise ValueError
            except ValueError:
                raise PlanError(f"{path} line {number} cannot be read: {line.strip()}")

        functions = [function for function, _, _ in self.mix]
        if not self.mix or len(set(functions)) != len(functions) or any(count < 1 for _, _, count in self.mix):
            raise PlanError(f"{path} has no cluster mix, or a function twice or with no cells")
        if "tielo" not in functions:
            raise PlanError(f"{path}: the cluster mix has no tie-low cell")
        if self.bound is None:
            raise PlanError(f"{path} has no distance bound")
        if self.radius is None:
            raise PlanError(f"{path} has no cluster radius")

        # Sites: every x line times every y line of a region
        self.sites = {}
        for region, axes in lines.items():
            if set(axes) != {"x", "y"}:
                raise PlanError(f"{path}: region {region} lacks its x or y lines")
            (x0, dx, nx), (y0, dy, ny) = axes["x"], axes["y"]
            for i in range(nx):
                for j in range(ny):
                    x, y = x0 + i * dx, y0 + j * dy
                    name = cluster_name(x, y)
                    if name in self.sites:
                        raise PlanError(f"{path}: two sites are named {name}")
                    self.sites[name] = (region, x, y)
        if not self.sites:
            raise PlanError(f"{path} has no sites")

        # Every planned instance by name
        self.cells = {}
        for cluster in self.sites:
            for function, master, count in self.mix:
                for k in range(count):
                    self.cells[f"{cluster}_{function}_{k}"] = (cluster, function, master)

    def masters(self):
        return {master for _, master, _ in self.mix}

    def split(self, names):
        """Planned spares among the names, and the names that look like spares but are not planned."""
        spares, strangers = [], []
        for name in names:
            if name in self.cells:
                spares.append(name)
            elif LOOKS_SPARE.match(name):
                strangers.append(name)
        return spares, strangers
