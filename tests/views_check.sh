#!/usr/bin/env bash
# ============================================================================
# views_check.sh : hand-off views of both levels
# ============================================================================

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

# With --bad, broken copies of the views must be rejected.
bad=0
if [[ ${1:-} == --bad ]]; then
  bad=1
  shift
fi
views=$(realpath -m "${1:-$root/build/views}")
build=$(realpath -m "${2:-$root/build}")
used=$(realpath -m "${TOP_VIEWS:-$build/top/engine_views}")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check() {
  python3 - "$1" "$build" "$used" <<'EOF'
import hashlib
import os
import re
import sys

views, build, used = sys.argv[1:4]
levels = [("engine", "bse_engine"), ("top", "bse_top")]
corners = {
    "slow_1p08V_125C": {"voltage": 1.08, "temperature": 125.0, "cap": "1.12"},
    "typ_1p20V_25C":   {"voltage": 1.20, "temperature": 25.0,  "cap": "1"},
    "fast_1p32V_m40C": {"voltage": 1.32, "temperature": -40.0, "cap": "0.88"},
}
modes = {"func": "0", "shift": "1"}
failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def note(text):
    print("     " + text)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# Liberty groups as (name, arguments, attributes, children). A pin's
# clock-to-output is its slowest arc at the sharpest clock edge and the
# lightest load.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+')


def parse_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def word():
        nonlocal position
        token = tokens[position]
        position += 1
        return token.strip('"')

    def body():
        nonlocal position
        attributes, children = {}, []
        while tokens[position] != "}":
            name = word()
            if tokens[position] == ":":
                position += 1
                values = []
                while tokens[position] != ";":
                    values.append(word())
                position += 1
                attributes[name] = " ".join(values)
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                token = word()
                if token != ",":
                    arguments.append(token)
            position += 1
            if tokens[position] == "{":
                position += 1
                group_attributes, group_children = body()
                position += 1
                children.append((name, arguments, group_attributes, group_children))
            else:
                attributes.setdefault(name, []).append(arguments)
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return attributes, children

    if word() != "library" or tokens[position] != "(":
        raise ValueError(f"{path}: no library group")
    position += 1
    name = word()
    position += 2
    attributes, children = body()
    return (name, attributes, children)


def liberty_pins(library, cell_name):
    _, attributes, children = library
    types = {}
    for kind, arguments, group_attributes, _ in children:
        if kind == "type":
            types[arguments[0]] = group_attributes
    cells = [group for group in children if group[0] == "cell" and group[1] and group[1][0] == cell_name]
    if len(cells) != 1:
        return None
    pins = {}
    clock_to_output = {}
    for kind, arguments, group_attributes, group_children in cells[0][3]:
        if kind == "pin":
            members = [(arguments[0], group_attributes, group_children)]
        elif kind == "bus":
            members = [(child[1][0], child[2], child[3]) for child in group_children if child[0] == "pin"]
            if not members:
                width = types.get(group_attributes.get("bus_type"), {})
                low, high = sorted(int(width.get(key, 0)) for key in ("bit_from", "bit_to"))
                members = [(f"{arguments[0]}[{bit}]", group_attributes, []) for bit in range(low, high + 1)]
        else:
            continue
        for name, pin_attributes, pin_children in members:
            direction = pin_attributes.get("direction", group_attributes.get("direction"))
            pins[name] = direction
            delays = []
            for timing in pin_children:
                if timing[0] != "timing" or timing[2].get("timing_type") not in ("rising_edge", "falling_edge"):
                    continue
                for table in timing[3]:
                    if table[0] in ("cell_rise", "cell_fall"):
                        for row in table[2].get("values", [])[:1]:
                            delays.append(float(row[0].split(",")[0]))
            if delays:
                clock_to_output[name] = max(delays)
    return pins, clock_to_output


def netlist_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)^endmodule", text, re.S | re.M)
    if not found:
        return None
    ports = {}
    for line in found.group(1).split(";"):
        declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", line, re.S)
        if not declaration:
            continue
        direction, high, low, names = declaration.groups()
        for name in (part.strip() for part in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                low_bit, high_bit = sorted((int(low), int(high)))
                for bit in range(low_bit, high_bit + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def def_die(path):
    units, die = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (max(xs) - min(xs), max(ys) - min(ys))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        return None
    return die[0] / units, die[1] / units


def lef_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^MACRO\s+" + re.escape(macro) + r"\s*$(.*?)^END\s+" + re.escape(macro), text, re.S | re.M)
    if not found:
        return None
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", found.group(1), re.M)
    return (float(size.group(1)), float(size.group(2))) if size else None


def header(path, lines=40):
    with open(path, errors="replace") as handle:
        return [next(handle, "") for _ in range(lines)]


for level, name in levels:
    print(f"== {level} ({name})")
    folder = os.path.join(views, level)
    final = os.path.join(build, level, "final")
    expected = [f"{name}.gds", f"{name}.lef", f"{name}.v", f"{name}.pg.v"]
    expected += [f"{name}_{corner}.lib" for corner in corners]
    expected += [f"{name}_{corner}.spef" for corner in corners]
    expected += [f"{name}_{mode}.sdc" for mode in modes]
    present = set()
    for file in expected:
        path = os.path.join(folder, file)
        if not os.path.isfile(path):
            fail(f"{level}: {file} is missing")
        elif os.path.getsize(path) == 0:
            fail(f"{level}: {file} is empty")
        else:
            present.add(file)
    note(f"{len(present)} of {len(expected)} view files present")

    # GDS
    gds, routed = os.path.join(folder, f"{name}.gds"), os.path.join(final, f"{name}.gds")
    if f"{name}.gds" in present:
        if not os.path.isfile(routed):
            fail(f"{level}: no routed GDS {routed}")
        elif digest(gds) != digest(routed):
            fail(f"{level}: GDS differs from the routed {routed}")
        else:
            note("GDS equals the routed GDS")

    # Abstract against the routed die
    if f"{name}.lef" in present:
        size = lef_size(os.path.join(folder, f"{name}.lef"), name)
        die = def_die(os.path.join(final, f"{name}.def")) if os.path.isfile(os.path.join(final, f"{name}.def")) else None
        if size is None:
            fail(f"{level}: LEF has no MACRO {name} with a SIZE")
        elif die is None:
            fail(f"{level}: no DIEAREA read from {final}/{name}.def")
        elif abs(size[0] - die[0]) > 0.0005 or abs(size[1] - die[1]) > 0.0005:
            fail(f"{level}: LEF SIZE {size[0]} BY {size[1]} differs from DIEAREA {die[0]} x {die[1]}")
        else:
            note(f"LEF SIZE {size[0]} BY {size[1]} equals DIEAREA")

    # Netlists
    ports = None
    if f"{name}.v" in present:
        ports = netlist_ports(os.path.join(folder, f"{name}.v"), name)
        if not ports:
            fail(f"{level}: {name}.v has no module {name} with ports")
            ports = None
        else:
            note(f"netlist module {name}: {len(ports)} port bits")
    if f"{name}.pg.v" in present and ports:
        power = netlist_ports(os.path.join(folder, f"{name}.pg.v"), name)
        if not power or any(power.get(port) != direction for port, direction in ports.items()):
            fail(f"{level}: {name}.pg.v lacks ports of {name}.v")

    # Liberty of each corner
    models = {}
    for corner, figures in corners.items():
        file = f"{name}_{corner}.lib"
        if file not in present:
            continue
        try:
            library = parse_liberty(os.path.join(folder, file))
        except (ValueError, IndexError) as error:
            fail(f"{level}: {file} can't be read ({error})")
            continue
        attributes = library[1]
        for key, value in (("nom_voltage", figures["voltage"]), ("nom_temperature", figures["temperature"])):
            try:
                read = float(attributes.get(key, "nan"))
            except ValueError:
                read = float("nan")
            if not abs(read - value) < 1e-6:
                fail(f"{level}: {file} has {key} {attributes.get(key)}, the corner needs {value}")
        found = liberty_pins(library, name)
        if found is None:
            fail(f"{level}: {file} has no cell {name}")
            continue
        pins, clock_to_output = found
        if ports is not None:
            missing = sorted(set(ports) - set(pins))
            extra = sorted(set(pins) - set(ports))
            turned = sorted(port for port in set(ports) & set(pins) if pins[port] != ports[port])
            if missing or extra or turned:
                fail(f"{level}: {file} ports differ from the netlist: missing {missing[:5]}, "
                     f"extra {extra[:5]}, other direction {turned[:5]}")
            else:
                note(f"{file}: cell {name} has the netlist's {len(ports)} port bits")
        models[corner] = (library, clock_to_output)

    if len(models) == len(corners):
        bodies = {}
        for corner in corners:
            path = os.path.join(folder, f"{name}_{corner}.lib")
            with open(path) as handle:
                text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
            bodies[corner] = re.sub(r"^\s*library\s*\([^)]*\)", "", text, count=1, flags=re.M)
        names = list(corners)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                if bodies[first] == bodies[second]:
                    fail(f"{level}: the {first} and {second} Liberty files are the same")

        slow, typical, fast = (models[corner][1] for corner in names)
        if not slow:
            fail(f"{level}: the slow Liberty has no clock-to-output arc")
        else:
            late = sorted(pin for pin in slow if pin not in fast or fast[pin] >= slow[pin])
            if late:
                fail(f"{level}: {len(late)} outputs are no faster at the fast corner, such as {late[0]} "
                     f"({fast.get(late[0])} against {slow[late[0]]} ns)")
            worst = [max(models[corner][1].values(), default=float("nan")) for corner in names]
            pin = max(slow, key=slow.get)
            note(f"worst clock-to-output at the lightest load ({pin} at slow): "
                 + ", ".join(f"{corner} {value:.3f} ns" for corner, value in zip(names, worst)))
            if not worst[2] < worst[1] < worst[0]:
                fail(f"{level}: worst clock-to-output is not ordered fast < typical < slow")

    # Parasitics of each corner
    for corner, figures in corners.items():
        file = f"{name}_{corner}.spef"
        if file not in present:
            continue
        lines = header(os.path.join(folder, file))
        design = [line for line in lines if line.startswith("*DESIGN ")]
        unit = [line.split() for line in lines if line.startswith("*C_UNIT")]
        if not design or design[0].split()[1].strip('"') != name:
            fail(f"{level}: {file} is not a SPEF of {name}")
        if not unit or unit[0][1] != figures["cap"] or unit[0][2] != "PF":
            fail(f"{level}: {file} has C_UNIT {unit[0][1:] if unit else None}, the corner needs {figures['cap']} PF")
        else:
            note(f"{file}: C_UNIT {unit[0][1]} PF")

    # Constraints of each mode
    for mode, value in modes.items():
        file = f"{name}_{mode}.sdc"
        if file not in present:
            continue
        with open(os.path.join(folder, file)) as handle:
            text = handle.read()
        if not re.search(r"^current_design " + re.escape(name) + r"$", text, re.M):
            fail(f"{level}: {file} is not for {name}")
        if not re.search(r"^create_clock -name clk ", text, re.M):
            fail(f"{level}: {file} creates no clk")
        if not re.search(r"^set_case_analysis " + value + r" \[get_ports \{scan_en\}\]", text, re.M):
            fail(f"{level}: {file} does not hold scan_en at {value}")
        else:
            note(f"{file}: scan_en held at {value}")

# The top must have been laid out with the engine abstract handed off.
handed = os.path.join(views, "engine", "bse_engine.lef")
laid = os.path.join(used, "bse_engine.lef")
if os.path.isfile(handed) and os.path.isfile(laid):
    def body(path):
        with open(path) as handle:
            return [line for line in handle if not line.startswith("#")]
    if body(handed) != body(laid):
        fail(f"top: laid out with an engine abstract ({laid}) other than the handed-off one")
    else:
        print("== top laid out with the handed-off engine abstract")
else:
    fail(f"no engine abstract to compare: {handed} or {laid} is missing")

if failures:
    print(f"VIEWS FAIL ({len(failures)})")
    sys.exit(1)
print("VIEWS PASS")
EOF
}

if [[ $bad -eq 0 ]]; then
  check "$views"
  exit
fi

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
# Each case links the good views into a scratch folder, breaks one file and
# must fail with the given text.
if ! check "$views" > /dev/null; then
  echo "the views themselves fail: run tests/views_check.sh first"
  exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# $1 case name, $2 text the check must print, $3 command that breaks $copy
expect_failure() {
  local name=$1 text=$2 status
  copy=$work/$name
  mkdir -p "$copy"
  cp -rs "$views/engine" "$views/top" "$copy/"
  eval "$3"
  set +e
  check "$copy" > "$work/$name.txt" 2>&1
  status=$?
  set -e
  if [[ $status -ne 0 ]] && grep -qF -- "$text" "$work/$name.txt"; then
    echo "$name: failed as expected ($(grep -m1 -F -- "$text" "$work/$name.txt"))"
    passed=$((passed + 1))
  else
    echo "$name: not rejected with \"$text\""
    tail -n 5 "$work/$name.txt"
    failed=$((failed + 1))
  fi
}

# $1 file to replace in the copy
own() {
  local file=$copy/$1
  local target
  target=$(readlink "$file")
  rm -f "$file"
  cp "$target" "$file"
}

expect_failure missing-corner "engine: bse_engine_typ_1p20V_25C.lib is missing" \
  'rm "$copy/engine/bse_engine_typ_1p20V_25C.lib"'
expect_failure slow-as-fast "engine: the slow_1p08V_125C and fast_1p32V_m40C Liberty files are the same" \
  'rm "$copy/engine/bse_engine_fast_1p32V_m40C.lib"; cp "$views/engine/bse_engine_slow_1p08V_125C.lib" "$copy/engine/bse_engine_fast_1p32V_m40C.lib"'
expect_failure slow-renamed-fast "outputs are no faster at the fast corner" \
  'rm "$copy/top/bse_top_fast_1p32V_m40C.lib"; sed "s/^library (bse_top_slow_1p08V_125C)/library (bse_top_fast_1p32V_m40C)/; s/^  nom_temperature : 125.0;/  nom_temperature : -40.0;/; s/^  nom_voltage : 1.08;/  nom_voltage : 1.32;/" "$views/top/bse_top_slow_1p08V_125C.lib" > "$copy/top/bse_top_fast_1p32V_m40C.lib"'
expect_failure lef-size "top: LEF SIZE" \
  'own top/bse_top.lef; sed -i "s/^  SIZE \([0-9.]*\) BY/  SIZE 1\1 BY/" "$copy/top/bse_top.lef"'
expect_failure lost-port "ports differ from the netlist" \
  'own engine/bse_engine_slow_1p08V_125C.lib; sed -i "s/pin(\"pix_valid\")/pin(\"pix_valued\")/" "$copy/engine/bse_engine_slow_1p08V_125C.lib"'
expect_failure empty-spef "top: bse_top_slow_1p08V_125C.spef is empty" \
  'rm "$copy/top/bse_top_slow_1p08V_125C.spef"; touch "$copy/top/bse_top_slow_1p08V_125C.spef"'
expect_failure nominal-spef "bse_engine_fast_1p32V_m40C.spef has C_UNIT" \
  'rm "$copy/engine/bse_engine_fast_1p32V_m40C.spef"; ln -s "$views/engine/bse_engine_typ_1p20V_25C.spef" "$copy/engine/bse_engine_fast_1p32V_m40C.spef"'
expect_failure stale-gds "top: GDS differs from the routed" \
  'rm "$copy/top/bse_top.gds"; ln -s "$views/engine/bse_engine.gds" "$copy/top/bse_top.gds"'
expect_failure func-as-shift "engine: bse_engine_shift.sdc does not hold scan_en at 1" \
  'rm "$copy/engine/bse_engine_shift.sdc"; ln -s "$views/engine/bse_engine_func.sdc" "$copy/engine/bse_engine_shift.sdc"'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
