import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from collections import Counter
from decimal import Decimal, InvalidOperation

USAGE = """\
Compares the base revision with the final drop (REVISION=split), which must keep the base's pins and port budgets.

LEF abstracts (--lef BASE SPLIT, repeatable)
  The macro's name, units and statements, its SIZE, every PIN's DIRECTION, USE and other statements, every PORT
  with its LAYER and RECT, POLYGON or VIA shapes, and the OBS shapes. Numbers are compared by value, so 1.5 and
  1.500 are the same. A line that is not understood, inside a PIN, PORT or OBS or elsewhere, stops the comparison.

Port budgets from the sign-off configurations (--toml BASE [SPLIT], repeatable)
  For every [[mode]] the SDC list is read twice, with $revision replaced by base and by split. The final drop's
  configuration is BASE unless SPLIT is given, and its [[timing.*]] entries, with those of the files that it
  includes, are compared with the base's. Every path is taken from the current folder, the project's root, which
  serves both revisions since the final drop's tree links to the same files.

Port budgets from explicit SDC lists (--sdc-base FILE... --sdc-split FILE... [--name LABEL])
  The same comparison for one level and mode, for files that no configuration names.

Each SDC list is evaluated in tclsh, in order and in one interpreter, with REVISION set in the environment as make
sets it. Constraint commands are recorded instead of applied, object queries return their patterns, and the
sign-off helper under /opt/signoff is replaced by at_mean_arrival and mean_clock_arrival as they behave before the
clock tree (-clock NAME and 0). A budget is keyed by command, options and object, one key per pattern of a port
list, and its value is the delay, load, period or cell. Patterns are not matched against the ports, so the same
budget written with another pattern shows as one budget missing and one new. Other constraints (derates, limits)
are compared on a line of their own, and set_case_analysis is reported as information only.

Exit status: 0 when the revisions match, 1 when they differ, 2 when a file cannot be read or evaluated.
"""

SIGNOFF_HELPERS = "/opt/signoff/"

PATH_OPTIONS = ["-from", "-to", "-through", "-rise_from", "-rise_to", "-fall_from", "-fall_to", "-rise_through",
                "-fall_through"]


def spec(group, flags="", keyed="", values="", positions=(), path=False):
    keyed = set(keyed.split()) | set(PATH_OPTIONS if path else [])
    return {"group": group, "flags": set(flags.split()), "keyed": keyed, "values": set(values.split()),
            "positions": list(positions), "path": path}


# SDC COMMANDS
# Budgets are compared, case analysis is information, and the other constraints are compared apart from budgets.
# A -comment is dropped, since it changes no timing.
COMMANDS = {
    "create_clock": spec("budgets", "-add", "-name", "-period -waveform", ["objects?"]),
    "create_generated_clock": spec("budgets", "-add -invert -combinational", "-name -source -master_clock",
                                   "-divide_by -multiply_by -edges -edge_shift -duty_cycle", ["objects"]),
    "set_clock_uncertainty": spec("budgets", "-setup -hold -rise -fall", "-from -to -rise_from -rise_to -fall_from "
                                  "-fall_to", "", ["value", "objects?"]),
    "set_clock_latency": spec("budgets", "-source -rise -fall -min -max -early -late", "-clock", "",
                              ["value", "objects"]),
    "set_clock_transition": spec("budgets", "-rise -fall -min -max", "", "", ["value", "objects"]),
    "set_propagated_clock": spec("budgets", "", "", "", ["objects"]),
    "set_clock_groups": spec("budgets", "-logically_exclusive -physically_exclusive -asynchronous -allow_paths",
                             "-name -group"),
    "set_input_delay": spec("budgets", "-rise -fall -max -min -add_delay -network_latency_included "
                            "-source_latency_included -clock_fall -level_sensitive", "-clock -reference_pin", "",
                            ["value", "objects"]),
    "set_max_delay": spec("budgets", "-rise -fall -ignore_clock_latency -reset_path", "", "", ["value"], path=True),
    "set_min_delay": spec("budgets", "-rise -fall -ignore_clock_latency -reset_path", "", "", ["value"], path=True),
    "set_false_path": spec("budgets", "-setup -hold -rise -fall -reset_path", path=True),
    "set_multicycle_path": spec("budgets", "-setup -hold -rise -fall -start -end -reset_path", "", "", ["value"],
                                path=True),
    "set_driving_cell": spec("budgets", "-rise -fall -min -max -dont_scale -no_design_rule -clock_fall", "-clock",
                             "-lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall "
                             "-multiply_by", ["objects"]),
    "set_drive": spec("budgets", "-rise -fall -min -max", "", "", ["value", "objects"]),
    "set_input_transition": spec("budgets", "-rise -fall -min -max -clock_fall", "-clock", "", ["value", "objects"]),
    "set_load": spec("budgets", "-min -max -rise -fall -subtract_pin_load -pin_load -wire_load", "-corner", "",
                     ["value", "objects"]),
    "set_fanout_load": spec("budgets", "", "", "", ["value", "objects"]),
    "set_case_analysis": spec("case analysis", "", "", "", ["value", "objects"]),
    "set_timing_derate": spec("constraints", "-early -late -rise -fall -clock -data -cell_delay -cell_check "
                              "-net_delay", "-corner", "", ["value", "objects?"]),
    "set_max_transition": spec("constraints", "-clock_path -data_path -rise -fall", "", "", ["value", "objects"]),
    "set_max_capacitance": spec("constraints", "", "", "", ["value", "objects"]),
    "set_max_fanout": spec("constraints", "", "", "", ["value", "objects"]),
    "set_disable_timing": spec("constraints", "", "-from -to", "", ["objects"]),
    "set_ideal_network": spec("constraints", "-no_propagate", "", "", ["objects"]),
    "set_units": spec("constraints", "", "", "-time -capacitance -resistance -voltage -current -power -distance"),
    "group_path": spec("constraints", "-default", "-name -weight -critical_range", path=True),
}
COMMANDS["set_output_delay"] = COMMANDS["set_input_delay"]

# Object queries return a handle, so that the recorder can tell object lists from plain words.
RECORDER = r"""
namespace eval ::recorder {
  variable count 0
  variable objects [dict create]
  variable output [open [lindex $::argv 0] w]
  fconfigure $output -encoding utf-8
}

proc ::recorder::escape {text} {
  string map [list \\ \\\\ \t \\t \n \\n \r \\r] $text
}

proc ::recorder::names {word} {
  variable objects
  if {[catch {llength $word}] || [llength $word] == 0} {
    return -code error "not a list"
  }
  set names {}
  set found 0
  foreach element $word {
    if {[dict exists $objects $element]} {
      lappend names {*}[dict get $objects $element]
      set found 1
    } else {
      lappend names $element
    }
  }
  if {!$found} {
    return -code error "no object"
  }
  return $names
}

proc ::recorder::query {kind words} {
  variable count
  variable objects
  set modifiers {}
  set patterns {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "-quiet"} {
      continue
    } elseif {$word in {-filter -of_objects -clock -edge_triggered -level_sensitive}} {
      set value [lindex $words [incr i]]
      if {![catch {names $value} found]} {
        set value $found
      }
      lappend modifiers "$word {$value}"
    } elseif {[regexp {^-[a-z_]+$} $word]} {
      lappend modifiers $word
    } elseif {![catch {names $word} found]} {
      lappend patterns {*}$found
    } else {
      lappend patterns {*}$word
    }
  }
  set suffix [expr {[llength $modifiers] ? " [join $modifiers]" : ""}]
  set described {}
  if {![llength $patterns]} {
    lappend described "\[$kind$suffix\]"
  }
  foreach pattern $patterns {
    if {$kind in {port clock} && $suffix eq ""} {
      lappend described $pattern
    } else {
      lappend described "$kind:$pattern$suffix"
    }
  }
  set handle "::recorder::object[incr count]"
  dict set objects $handle $described
  return $handle
}

proc ::recorder::record {command words} {
  variable output
  set frame [info frame -2]
  set file [expr {[dict exists $frame file] ? [dict get $frame file] : "-"}]
  set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
  set fields [list [escape $file] $line $command]
  foreach word $words {
    if {![catch {names $word} found]} {
      lappend fields "O[escape [join $found \x1f]]"
    } else {
      lappend fields "V[escape $word]"
    }
  }
  puts $output [join $fields \t]
}

foreach command $::recorder::commands {
  proc ::$command {args} "::recorder::record $command \$args"
}
foreach {command kind} {get_ports port get_pins pin get_cells cell get_nets net get_clocks clock
                        get_lib_cells lib_cell get_lib_pins lib_pin get_libs lib all_inputs all_inputs
                        all_outputs all_outputs all_clocks all_clocks all_registers all_registers} {
  proc ::$command {args} "::recorder::query $kind \$args"
}

proc current_design {args} {
  return [lindex $args 0]
}

proc at_mean_arrival {clock} {
  if {![catch {::recorder::names $clock} found]} {
    set clock [lindex $found 0]
  }
  return [list -clock $clock]
}

proc mean_clock_arrival {args} {
  return 0.0
}

rename source ::recorder::source
proc source {args} {
  set path [file normalize [lindex $args end]]
  if {[string first $::recorder::helpers $path] == 0} {
    return
  }
  uplevel 1 [list ::recorder::source {*}$args]
}

foreach file [lrange $::argv 1 end] {
  if {[catch {uplevel #0 [list source $file]} message]} {
    puts stderr "$file: $::errorInfo"
    exit 3
  }
}
close $::recorder::output
"""


class InputError(Exception):
    pass


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        return None
    if not value.is_finite():
        return None
    if value == 0:
        value = Decimal(0)
    return format(value.normalize(), "f")


def normal(text):
    value = number(text)
    return text if value is None else value


def normal_words(text):
    return " ".join(normal(word) for word in text.split())


class Report:
    def __init__(self):
        self.failed = False

    def line(self, verdict, item, summary, details=()):
        if verdict == "FAIL":
            self.failed = True
        print(f"{verdict} {item}: {summary}")
        for detail in details:
            print(f"  {detail}")


# LEF ABSTRACTS
class Macro:
    def __init__(self, name):
        self.name = name
        self.statements = []
        self.size = None
        self.pins = {}
        self.obstructions = []


class Pin:
    def __init__(self):
        self.statements = []
        self.ports = []


def statement(words, path, line_number, line):
    if not words or words[-1] != ";" or words.count(";") != 1:
        raise InputError(f"{path}:{line_number}: cannot parse '{line.strip()}'")
    return words[:-1]


def shape(words, path, line_number, line):
    kind, rest = words[0], words[1:]
    mask = []
    if rest[:1] == ["MASK"] and len(rest) > 1:
        mask, rest = rest[:2], rest[2:]
    if kind == "RECT":
        values = [number(word) for word in rest]
        if len(values) != 4 or None in values:
            raise InputError(f"{path}:{line_number}: cannot parse RECT '{line.strip()}'")
        x = sorted([Decimal(values[0]), Decimal(values[2])])
        y = sorted([Decimal(values[1]), Decimal(values[3])])
        values = [normal(str(value)) for value in (x[0], y[0], x[1], y[1])]
    elif kind == "POLYGON":
        values = [number(word) for word in rest]
        if len(values) < 6 or len(values) % 2 or None in values:
            raise InputError(f"{path}:{line_number}: cannot parse POLYGON '{line.strip()}'")
    else:
        if len(rest) != 3 or number(rest[0]) is None or number(rest[1]) is None:
            raise InputError(f"{path}:{line_number}: cannot parse VIA '{line.strip()}'")
        values = [number(rest[0]), number(rest[1]), rest[2]]
    return " ".join([kind] + mask + values)


def read_lef(path):
    try:
        with open(path, encoding="utf-8") as source:
            lines = source.readlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise InputError(f"cannot read {path}: not a text file")

    units = []
    macros = {}
    state = "library"
    macro = pin = port = None
    layer = None
    for line_number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        where = f"{path}:{line_number}"

        if state == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                statement(words, path, line_number, line)
            elif keyword == "UNITS" and len(words) == 1:
                state = "units"
            elif keyword == "MACRO" and len(words) == 2:
                macro = Macro(words[1])
                if macro.name in macros:
                    raise InputError(f"{where}: macro {macro.name} appears twice")
                macros[macro.name] = macro
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise InputError(f"{where}: cannot parse '{line.strip()}'")

        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "library"
            else:
                units.append(normal_words(" ".join(statement(words, path, line_number, line))))

        elif state == "macro":
            if keyword == "PIN" and len(words) == 2:
                pin = Pin()
                if words[1] in macro.pins:
                    raise InputError(f"{where}: pin {words[1]} appears twice")
                macro.pins[words[1]] = pin
                pin_name = words[1]
                state = "pin"
            elif keyword == "OBS" and len(words) == 1:
                layer = None
                state = "obstruction"
            elif keyword == "END" and len(words) == 2:
                if words[1] != macro.name:
                    raise InputError(f"{where}: END {words[1]} closes macro {macro.name}")
                state = "library"
            elif keyword == "SIZE":
                words = statement(words, path, line_number, line)
                if len(words) != 4 or words[2] != "BY" or number(words[1]) is None or number(words[3]) is None:
                    raise InputError(f"{where}: cannot parse SIZE '{line.strip()}'")
                macro.size = f"{number(words[1])} by {number(words[3])}"
            elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                macro.statements.append(normal_words(" ".join(statement(words, path, line_number, line))))
            else:
                raise InputError(f"{where}: cannot parse '{line.strip()}' in macro {macro.name}")

        elif state == "pin":
            if keyword == "PORT" and len(words) == 1:
                port = []
                pin.ports.append(port)
                layer = None
                state = "port"
            elif keyword == "END" and len(words) == 2:
                if words[1] != pin_name:
                    raise InputError(f"{where}: END {words[1]} closes pin {pin_name}")
                state = "macro"
            elif keyword in ("DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                             "GROUNDSENSITIVITY") or keyword.startswith("ANTENNA"):
                pin.statements.append(normal_words(" ".join(statement(words, path, line_number, line))))
            else:
                raise InputError(f"{where}: cannot parse '{line.strip()}' in pin {pin_name}")

        elif state in ("port", "obstruction"):
            shapes = port if state == "port" else macro.obstructions
            if words == ["END"]:
                state = "pin" if state == "port" else "macro"
            elif keyword == "LAYER":
                words = statement(words, path, line_number, line)
                if len(words) < 2:
                    raise InputError(f"{where}: cannot parse LAYER '{line.strip()}'")
                layer = normal_words(" ".join(words[1:]))
            elif keyword in ("RECT", "POLYGON", "VIA"):
                words = statement(words, path, line_number, line)
                if layer is None and keyword != "VIA":
                    raise InputError(f"{where}: {keyword} before any LAYER")
                shapes.append((layer if keyword != "VIA" else "-", shape(words, path, line_number, line)))
            elif keyword == "CLASS" and state == "port":
                shapes.append(("CLASS", normal_words(" ".join(statement(words, path, line_number, line)))))
            else:
                context = f"a PORT of pin {pin_name}" if state == "port" else f"OBS of macro {macro.name}"
                raise InputError(f"{where}: cannot parse '{line.strip()}' in {context}")

        else:
            raise InputError(f"{where}: text after END LIBRARY")

    if state not in ("library", "done"):
        raise InputError(f"{path}: ends inside a {state} block")
    if not macros:
        raise InputError(f"{path}: holds no MACRO")
    return units, macros


def shape_text(item):
    layer, text = item
    return f"{layer} {text}"


def pin_change(base, split):
    if Counter(base.statements) != Counter(split.statements):
        removed = sorted((Counter(base.statements) - Counter(split.statements)).elements())
        added = sorted((Counter(split.statements) - Counter(base.statements)).elements())
        return f"{', '.join(removed) or 'nothing'} in base, {', '.join(added) or 'nothing'} in split"

    base_ports = Counter(tuple(sorted(port)) for port in base.ports)
    split_ports = Counter(tuple(sorted(port)) for port in split.ports)
    if base_ports == split_ports:
        return None
    base_shapes = Counter(item for port in base.ports for item in port)
    split_shapes = Counter(item for port in split.ports for item in port)
    removed = sorted((base_shapes - split_shapes).elements())
    added = sorted((split_shapes - base_shapes).elements())
    if not removed and not added:
        return f"the same shapes fall into different PORTs ({len(base.ports)} in base, {len(split.ports)} in split)"
    if len(removed) == 1 and len(added) == 1:
        (old_layer, old_shape), (new_layer, new_shape) = removed[0], added[0]
        if old_layer == new_layer:
            return f"{old_layer} {old_shape} moved to {new_shape}"
        if old_shape == new_shape:
            return f"layer {old_layer} changed to {new_layer} at {old_shape}"
    parts = []
    if removed:
        parts.append("only in base: " + ", ".join(shape_text(item) for item in removed))
    if added:
        parts.append("only in split: " + ", ".join(shape_text(item) for item in added))
    return "; ".join(parts)


def compare_macro(report, base, split, base_units, split_units):
    label = base.name
    details = []
    if base.name != split.name:
        details.append(f"name {base.name} in base, {split.name} in split")
    if base_units != split_units:
        details.append(f"units {', '.join(base_units)} in base, {', '.join(split_units)} in split")
    for text in sorted((Counter(base.statements) - Counter(split.statements)).elements()):
        details.append(f"only in base: {text}")
    for text in sorted((Counter(split.statements) - Counter(base.statements)).elements()):
        details.append(f"only in split: {text}")
    if details:
        report.line("FAIL", f"macro {label}", "name, units and statements differ", details)
    else:
        report.line("PASS", f"macro {label}", f"name, units and {len(base.statements)} statements identical")

    if base.size == split.size:
        report.line("PASS", f"size {label}", f"{base.size} identical")
    else:
        report.line("FAIL", f"size {label}", f"{base.size} in base, {split.size} in split")

    details = []
    changed = 0
    missing = [name for name in base.pins if name not in split.pins]
    new = [name for name in split.pins if name not in base.pins]
    for name in sorted(base.pins):
        if name in split.pins:
            change = pin_change(base.pins[name], split.pins[name])
            if change:
                changed += 1
                details.append(f"{name}: {change}")
    details += [f"{name}: missing in split" for name in sorted(missing)]
    details += [f"{name}: new in split" for name in sorted(new)]
    if details:
        report.line("FAIL", f"pins {label}", f"{changed} of {len(base.pins)} pins differ, {len(missing)} missing in "
                    f"split, {len(new)} new in split", details)
    else:
        report.line("PASS", f"pins {label}", f"{len(base.pins)} pins identical")

    base_shapes = Counter(base.obstructions)
    split_shapes = Counter(split.obstructions)
    layers = len({layer for layer, _ in base.obstructions})
    if base_shapes == split_shapes:
        report.line("PASS", f"obstructions {label}", f"{len(base.obstructions)} shapes on {layers} layers identical")
    else:
        removed = sorted((base_shapes - split_shapes).elements())
        added = sorted((split_shapes - base_shapes).elements())
        details = [f"only in base: {shape_text(item)}" for item in removed]
        details += [f"only in split: {shape_text(item)}" for item in added]
        report.line("FAIL", f"obstructions {label}", f"{len(removed)} shapes only in base, {len(added)} only in split",
                    details)


def compare_lef(report, base_path, split_path):
    base_units, base_macros = read_lef(base_path)
    split_units, split_macros = read_lef(split_path)
    if len(base_macros) == 1 and len(split_macros) == 1:
        pairs = [(next(iter(base_macros.values())), next(iter(split_macros.values())))]
    else:
        pairs = [(base_macros[name], split_macros[name]) for name in sorted(base_macros) if name in split_macros]
        for name in sorted(set(base_macros) ^ set(split_macros)):
            where = "base" if name in base_macros else "split"
            report.line("FAIL", f"macro {name}", f"only in {where} ({base_path} against {split_path})")
    for base, split in pairs:
        compare_macro(report, base, split, base_units, split_units)


# SDC EVALUATION
def tclsh():
    program = shutil.which("tclsh")
    if not program:
        raise InputError("tclsh is not installed, so the SDC files cannot be evaluated")
    return program


def evaluate(files, revision):
    for path in files:
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            raise InputError(f"cannot read {path}")
    with tempfile.TemporaryDirectory(prefix="compare_revisions.") as folder:
        script = os.path.join(folder, "recorder.tcl")
        output = os.path.join(folder, "records")
        commands = " ".join(sorted(COMMANDS))
        with open(script, "w", encoding="utf-8") as target:
            target.write(f"namespace eval ::recorder {{ variable commands {{{commands}}}; "
                         f"variable helpers {{{SIGNOFF_HELPERS}}} }}\n")
            target.write(RECORDER)
        environment = dict(os.environ, REVISION=revision)
        result = subprocess.run([tclsh(), script, output] + list(files), env=environment, capture_output=True,
                                text=True)
        if result.returncode != 0:
            message = (result.stderr.strip() or result.stdout.strip()).splitlines()[:6]
            raise InputError(f"cannot evaluate {' '.join(files)} for {revision}:\n  " + "\n  ".join(message))
        with open(output, encoding="utf-8") as source:
            return [parse_record(line.rstrip("\n")) for line in source if line.strip()]


def unescape(text):
    return re.sub(r"\\(.)", lambda match: {"t": "\t", "n": "\n", "r": "\r"}.get(match.group(1), match.group(1)),
                  text)


def parse_record(line):
    fields = line.split("\t")
    file, line_number, command = unescape(fields[0]), fields[1], fields[2]
    words = []
    for field in fields[3:]:
        if field[0] == "O":
            words.append(("objects", unescape(field[1:]).split("\x1f")))
        else:
            words.append(("value", unescape(field[1:])))
    if file != "-" and not os.path.relpath(file).startswith(".."):
        file = os.path.relpath(file)
    return file, line_number, command, words


def word_text(word):
    kind, content = word
    if kind == "objects":
        return " ".join(content)
    return normal_words(content) if content.strip() else "{}"


def constraint_keys(record):
    file, line_number, command, words = record
    where = f"{file}:{line_number}"
    rule = COMMANDS[command]
    flags = []
    keyed = []
    values = []
    path = []
    positional = []
    index = 0
    while index < len(words):
        kind, content = words[index]
        if kind == "value" and re.fullmatch(r"-[a-z_]+", content):
            if content == "-comment":
                index += 1
            elif content in rule["flags"]:
                flags.append(content)
            elif content in rule["keyed"] or content in rule["values"]:
                if index + 1 >= len(words):
                    raise InputError(f"{where}: {command} {content} has no value")
                index += 1
                text = f"{content} {word_text(words[index])}"
                if content in PATH_OPTIONS and rule["path"]:
                    path.append(text)
                elif content in rule["keyed"]:
                    keyed.append(text)
                else:
                    values.append(text)
            else:
                raise InputError(f"{where}: {command} has an option {content} that the comparison does not know")
        else:
            positional.append(words[index])
        index += 1

    roles = rule["positions"]
    required = [role for role in roles if not role.endswith("?")]
    if not len(required) <= len(positional) <= len(roles):
        expected = f"{len(required)} to {len(roles)}" if len(required) < len(roles) else f"{len(roles)}"
        raise InputError(f"{where}: {command} has {len(positional)} positional arguments, expected {expected}")
    objects = ["-"]
    for role, word in zip(roles, positional):
        if role == "value":
            values.insert(0, word_text(word))
        else:
            objects = word[1] if word[0] == "objects" else word[1].split()
    if rule["path"]:
        objects = [" ".join(path) or "-"]

    options = " ".join(sorted(flags) + keyed)
    value = " ".join(values) or "set"
    return [(rule["group"], (command, options, target), value, where) for target in objects]


def budgets(files, revision):
    found = {}
    for record in evaluate(files, revision):
        for group, key, value, where in constraint_keys(record):
            found.setdefault(group, {}).setdefault(key, []).append((value, where))
    return found


def key_text(key):
    command, options, target = key
    return " ".join(part for part in (command, options, target) if part)


def values_text(entries):
    return ", ".join(f"{value} ({where})" for value, where in entries)


def compare_groups(report, label, base, split):
    for group in ("budgets", "constraints", "case analysis"):
        base_keys = base.get(group, {})
        split_keys = split.get(group, {})
        same = changed = 0
        details = []
        for key in sorted(set(base_keys) | set(split_keys)):
            if key not in split_keys:
                details.append(f"{key_text(key)}: {values_text(base_keys[key])} in base, missing in split")
            elif key not in base_keys:
                details.append(f"{key_text(key)}: new in split, {values_text(split_keys[key])}")
            elif [value for value, _ in base_keys[key]] != [value for value, _ in split_keys[key]]:
                changed += 1
                details.append(f"{key_text(key)}: {values_text(base_keys[key])} in base, "
                               f"{values_text(split_keys[key])} in split")
            else:
                same += 1
        missing = len([key for key in base_keys if key not in split_keys])
        new = len([key for key in split_keys if key not in base_keys])
        if group == "case analysis":
            if base_keys or split_keys:
                report.line("INFO", f"case analysis {label}", f"{same} identical, {changed} changed, {missing} only "
                            f"in base, {new} only in split", details)
        elif details:
            report.line("FAIL", f"{group} {label}", f"{changed} changed, {missing} missing in split, {new} new in "
                        f"split, {same} identical", details)
        else:
            report.line("PASS", f"{group} {label}", f"{same} identical")


# SIGN-OFF CONFIGURATIONS
def read_toml(path, revision, seen=()):
    try:
        with open(path, "rb") as source:
            data = tomllib.load(source)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"cannot read {path}: {error}")
    # An include's path may name the revision, as the levels' configurations do.
    variables = dict(data.get("vars", {}), revision=revision)
    for name in [substitute(name, variables) for name in listed(data.get("include", []))]:
        if name in seen:
            raise InputError(f"{path}: includes {name} twice")
        other = read_toml(name, revision, seen + (name,))
        for key, value in other.get("vars", {}).items():
            data.setdefault("vars", {}).setdefault(key, value)
        for section, entries in other.get("timing", {}).items():
            data.setdefault("timing", {}).setdefault(section, [])
            data["timing"][section] = entries + data["timing"][section]
    return data


def substitute(text, variables):
    def value(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        return os.environ.get(name, match.group(0))
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, text)


def listed(value):
    return [value] if isinstance(value, str) else list(value)


def configuration(path, revision):
    data = read_toml(path, revision)
    variables = dict(data.get("vars", {}), revision=revision)
    modes = {}
    for mode in data.get("mode", []):
        if "name" not in mode:
            raise InputError(f"{path}: a [[mode]] has no name")
        modes[mode["name"]] = [substitute(name, variables) for name in listed(mode.get("sdc", []))]
    entries = {}
    for section, items in data.get("timing", {}).items():
        for item in items:
            rest = {key: value for key, value in item.items() if key not in ("name", "modes")}
            key = (f"timing.{section}", " ".join(listed(item.get("name", []))),
                   " ".join(listed(item.get("modes", []))))
            entries.setdefault(key, []).append(json.dumps(rest, sort_keys=True))
    return modes, entries


def compare_toml(report, base_path, split_path):
    level = os.path.splitext(os.path.basename(base_path))[0]
    base_modes, base_entries = configuration(base_path, "base")
    split_modes, split_entries = configuration(split_path, "split")

    details = []
    for key in sorted(set(base_entries) | set(split_entries)):
        if base_entries.get(key) != split_entries.get(key):
            base_text = " ".join(base_entries.get(key, ["missing"]))
            split_text = " ".join(split_entries.get(key, ["missing"]))
            details.append(f"{' '.join(key)}: {base_text} in base, {split_text} in split")
    count = sum(len(items) for items in base_entries.values())
    if details:
        groups = "group of names and modes differs" if len(details) == 1 else "groups of names and modes differ"
        report.line("FAIL", f"configured budgets {level}", f"{len(details)} {groups}, {count} entries in base",
                    details)
    else:
        report.line("PASS", f"configured budgets {level}", f"{count} entries identical")

    for mode in sorted(set(base_modes) | set(split_modes)):
        if mode not in base_modes or mode not in split_modes:
            where = "base" if mode in base_modes else "split"
            report.line("FAIL", f"mode {level} {mode}", f"only in {where}")
            continue
        base = budgets(base_modes[mode], "base")
        split = budgets(split_modes[mode], "split")
        compare_groups(report, f"{level} {mode}", base, split)


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", nargs=2, action="append", default=[], metavar=("BASE", "SPLIT"),
                        help="abstracts of one macro in the base revision and the final drop")
    parser.add_argument("--toml", nargs="+", action="append", default=[], metavar="CONFIGURATION",
                        help="sign-off configuration of the base revision, and of the final drop if it has its own")
    parser.add_argument("--sdc-base", nargs="+", default=[], metavar="SDC", help="SDC files of the base revision")
    parser.add_argument("--sdc-split", nargs="+", default=[], metavar="SDC", help="SDC files of the final drop")
    parser.add_argument("--name", help="label of the explicit SDC lists (default: the first base file's name)")
    arguments = parser.parse_args()
    if bool(arguments.sdc_base) != bool(arguments.sdc_split):
        parser.error("--sdc-base and --sdc-split go together")
    if not (arguments.lef or arguments.toml or arguments.sdc_base):
        parser.error("nothing to compare")
    if any(len(paths) > 2 for paths in arguments.toml):
        parser.error("--toml takes the base's configuration and at most one of the final drop")

    report = Report()
    try:
        for base, split in arguments.lef:
            compare_lef(report, base, split)
        for paths in arguments.toml:
            compare_toml(report, paths[0], paths[-1])
        if arguments.sdc_base:
            label = arguments.name or os.path.splitext(os.path.basename(arguments.sdc_base[0]))[0]
            compare_groups(report, label, budgets(arguments.sdc_base, "base"), budgets(arguments.sdc_split, "split"))
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    print("REVISIONS DIFFER" if report.failed else "REVISIONS MATCH")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
