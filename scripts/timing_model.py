import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
TABLE = re.compile(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);\s*\}", re.S)


def fail(message):
    sys.exit(f"timing_model.py: {message}")


def read_derates(path):
    derates = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay", line.strip())
            if match:
                side, value, kind = match.groups()
                derates.setdefault(side, {})[kind] = float(value)
    for side in ("early", "late"):
        if side not in derates or len(set(derates[side].values())) != 1 or len(derates[side]) != 2:
            fail(f"{path} must derate cells and nets alike on the {side} side")
    return {side: derates[side]["cell"] for side in derates}


def read_uncertainty(path):
    """The clocks' own setup and hold uncertainty; lines on single pins are left to the reference."""
    uncertainty = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) \[(all_clocks|get_clocks (\w+))\]",
                                 line.strip())
            if match:
                check, value, target, clock = match.groups()
                uncertainty.setdefault(check, {})[clock or "*"] = float(value)
    return uncertainty


def clock_uncertainty(uncertainty, check, clock):
    values = uncertainty.get(check, {})
    if clock in values:
        return values[clock]
    if "*" in values:
        return values["*"]
    fail(f"no {check} uncertainty for {clock}")


def read_reference(path):
    clocks = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "clock" and len(fields) == 16:
                clocks[fields[1]] = {key: float(value) for key, value in zip(fields[2::2], fields[3::2])}
            elif fields[0] == "port" and len(fields) == 12:
                name, direction, check = fields[1:4]
                entry = dict(zip(fields[4::2], fields[5::2]))
                entry["credit"] = float(entry["credit"])
                entry["uncertainty"] = float(entry["uncertainty"])
                entry["bound"] = None if entry["bound"] == "-" else float(entry["bound"])
                ports[(name, check)] = entry
            else:
                fail(f"{path}: unreadable line '{line.strip()}'")
    if not clocks or not ports:
        fail(f"{path} holds no clocks or no ports")
    return clocks, ports


def read_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        templates[name] = [[float(value) for value in NUMBER.findall(index)]
                           for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
    return templates


def edit_values(values, change):
    return NUMBER.sub(lambda match: f"{change(float(match.group())):.5f}", values)


def first_value(values):
    return float(NUMBER.search(values).group())


# The clock tree paths become each clock's mean arrival, which a timer above the block takes off the
# arcs while its clocks are ideal. Each arc then moves by the distance between that mean and the
# register from which the SDC counts the port's budget, at the arrival that the sign-off takes
# there, and by the uncertainty of the port's worst register beyond its clock's own. Delay arcs get
# the block's derate and the reconvergence credit of the port's registers.
class Model:
    def __init__(self, text, derates, uncertainty, clocks, ports):
        self.templates = read_templates(text)
        self.derates = derates
        self.uncertainty = uncertainty
        self.clocks = clocks
        self.ports = ports
        self.moved = 0

    def extra(self, entry, check, clock):
        """Uncertainty of the port's worst path beyond the clock's own, which the level above adds."""
        return entry["uncertainty"] - clock_uncertainty(self.uncertainty, check, clock)

    def reference(self, pin, check):
        if (pin, check) not in self.ports:
            fail(f"the model has a {check} arc at {pin}, where the flat block has no path")
        entry = self.ports[(pin, check)]
        if entry["clock"] not in self.clocks:
            fail(f"{pin} {check} names the unknown clock {entry['clock']}")
        return entry

    def group(self, pin, body):
        """Returns the edited text of one timing group of a pin."""
        kind = re.search(r"timing_type : (\w+);", body)
        related = re.search(r'related_pin : "(\w+)";', body)
        kind = kind.group(1) if kind else "combinational"
        if kind in ("min_pulse_width", "minimum_period"):
            return body
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if pin not in self.clocks:
                fail(f"{pin} has a clock tree path but is the port of no clock of the reference")
            mean = self.clocks[pin]["mean"]
            return self.tables(body, lambda name, values: edit_values(values, lambda value: mean))
        if not related or related.group(1) not in self.clocks:
            fail(f"{pin}: a {kind} arc without a clock of the reference")
        related = related.group(1)
        mean = self.clocks[related]["mean"]
        if kind in ("setup_rising", "setup_falling"):
            entry = self.reference(pin, "setup")
            if entry["bound"] is not None:
                self.check_bounds(body)
                # A bound that ignores clock latency counts the whole path, so the capture insertion
                # that the writer took off goes back in.
                tables = [values for name, values in self.table_list(body)]
                shift = entry["bound"] - max(first_value(values) for values in tables)
            else:
                launch = self.clocks[entry["clock"]]
                shift = (launch["driven_late"] - self.clocks[related]["shift_early"] - mean +
                         self.extra(entry, "setup", related))
            return self.tables(body, lambda name, values: edit_values(values, lambda value: value + shift))
        if kind in ("hold_rising", "hold_falling"):
            entry = self.reference(pin, "hold")
            launch = self.clocks[entry["clock"]]
            shift = (mean + self.clocks[related]["shift_late"] - launch["driven_early"] +
                     self.extra(entry, "hold", related))
            return self.tables(body, lambda name, values: edit_values(values, lambda value: value + shift))
        if kind in ("rising_edge", "falling_edge"):
            # The writer puts the early times in the group with an sdf_cond.
            launch = self.clocks[related]
            if "sdf_cond" in body:
                entry = self.reference(pin, "hold")
                capture = self.clocks[entry["clock"]]
                credit = entry["credit"] if entry["clock"] == related else 0.0
                shift = (mean + launch["shift_early"] - capture["driven_late"] + credit -
                         self.extra(entry, "hold", entry["clock"]))
                scale = self.derates["early"]
            else:
                entry = self.reference(pin, "setup")
                capture = self.clocks[entry["clock"]]
                credit = entry["credit"] if entry["clock"] == related else 0.0
                shift = (mean + launch["shift_late"] - capture["driven_early"] - credit +
                         self.extra(entry, "setup", entry["clock"]))
                scale = self.derates["late"]

            def delay(name, values):
                if name in ("cell_rise", "cell_fall"):
                    return edit_values(values, lambda value: scale * value + shift)
                return values
            return self.tables(body, delay)
        fail(f"{pin}: no rule for {kind} arcs")

    def table_list(self, body):
        return [(match.group(1), match.group(3)) for match in TABLE.finditer(body)]

    def tables(self, body, change):
        def replace(match):
            name, template, values = match.groups()
            if template != "scalar" and template not in self.templates:
                fail(f"unknown table template {template}")
            return match.group(0).replace(values, change(name, values))
        self.moved += 1
        return TABLE.sub(replace, body)

    def check_bounds(self, body):
        """The bound's shift is read at the tables' first point, which must be zero slew."""
        for match in TABLE.finditer(body):
            template = match.group(2)
            if template != "scalar" and any(index[0] != 0.0 for index in self.templates[template]):
                fail(f"table template {template} does not start at zero slew")


def edit(text, model):
    out = []
    pin = None
    group = None
    depth = 0
    for line in text.split("\n"):
        opening = depth
        depth += line.count("{") - line.count("}")
        if group is not None:
            group.append(line)
            if depth == group_depth:
                out.append(model.group(pin, "\n".join(group)))
                group = None
            continue
        match = re.match(r'\s*pin\("([^"]+)"\) \{', line)
        if match:
            pin, pin_depth = match.group(1), opening
        elif pin is not None and re.match(r"\s*timing\(\) \{", line):
            group, group_depth = [line], opening
            continue
        out.append(line)
        if pin is not None and depth == pin_depth:
            pin = None
    if depth != 0 or group is not None:
        fail("unbalanced braces in the model")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty as the writer left it")
    parser.add_argument("--reference", required=True, help="sign-off reference of the same session")
    parser.add_argument("--sdc", required=True, help="SDC that sets the block's derates")
    parser.add_argument("--mode-sdc", required=True, help="the mode's SDC, for the clocks' uncertainty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.model) as handle:
        text = handle.read()
    clocks, ports = read_reference(args.reference)
    model = Model(text, read_derates(args.sdc), read_uncertainty(args.mode_sdc), clocks, ports)
    result = edit(text, model)
    if model.moved == 0:
        fail(f"no arcs in {args.model}")
    with open(args.out, "w") as handle:
        handle.write(result)
    print(f"{args.out}: {model.moved} timing groups moved to the sign-off reference")


if __name__ == "__main__":
    main()
