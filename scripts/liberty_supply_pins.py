#!/usr/bin/env python3
# Rewrites a Liberty from write_timing_model with VDD and VSS as pg_pin groups, a voltage_map for each and
# related_power_pin and related_ground_pin on every signal pin. Its output is generated, so rebuild it with
# make handoff rather than editing it.

import argparse
import os
import re
import sys

PUNCTUATION = "{}():;,"


class LibertyError(Exception):
    pass


class Token:
    def __init__(self, text, kind, start, end, line):
        self.text = text
        self.kind = kind
        self.start = start
        self.end = end
        self.line = line


class Attribute:
    def __init__(self, name, values, start, end, line):
        self.name = name
        self.values = values
        self.start = start
        self.end = end
        self.line = line


class Group:
    def __init__(self, kind, names, start, body, line):
        self.kind = kind
        self.names = names
        self.start = start
        self.body = body
        self.end = None
        self.line = line
        self.attributes = []
        self.groups = []

    def attribute(self, name):
        found = [attribute for attribute in self.attributes if attribute.name == name]
        return found[0] if found else None

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]

    def describe(self):
        return "%s (%s) at line %d" % (self.kind, ", ".join(self.names), self.line)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\n":
            line += 1
            position += 1
        elif character.isspace():
            position += 1
        elif character == "\\" and text.startswith("\n", position + 1):
            line += 1
            position += 2
        elif text.startswith("/*", position):
            close = text.find("*/", position + 2)
            if close < 0:
                raise LibertyError("comment opened at line %d is never closed" % line)
            line += text.count("\n", position, close)
            position = close + 2
        elif character == '"':
            close = position + 1
            while close < length and text[close] != '"':
                close += 2 if text[close] == "\\" else 1
            if close >= length:
                raise LibertyError("string opened at line %d is never closed" % line)
            tokens.append(Token(text[position + 1:close], "string", position, close + 1, line))
            line += text.count("\n", position, close)
            position = close + 1
        elif character in PUNCTUATION:
            tokens.append(Token(character, character, position, position + 1, line))
            position += 1
        else:
            close = position
            while close < length and not text[close].isspace() and text[close] not in PUNCTUATION + '"':
                close += 1
            tokens.append(Token(text[position:close], "word", position, close, line))
            position = close
    return tokens


def parse(text):
    tokens = tokenize(text)
    root = Group("file", [], 0, 0, 0)
    stack = [root]
    index = 0
    count = len(tokens)

    def expect(position, what):
        if position >= count:
            raise LibertyError("file ends where %s was expected" % what)
        return tokens[position]

    while index < count:
        token = tokens[index]
        if token.kind == "}":
            if len(stack) == 1:
                raise LibertyError("unmatched } at line %d" % token.line)
            stack[-1].end = token.end
            stack.pop()
            index += 1
            continue
        if token.kind == ";":
            index += 1
            continue
        if token.kind not in ("word", "string"):
            raise LibertyError("unexpected '%s' at line %d" % (token.text, token.line))
        following = expect(index + 1, "':' or '(' after %s" % token.text)

        # Simple attribute, whose semicolon write_timing_model sometimes leaves out
        if following.kind == ":":
            values = []
            index += 2
            while index < count and tokens[index].kind in ("word", "string") and tokens[index].line == token.line:
                values.append(tokens[index].text)
                index += 1
            if not values:
                raise LibertyError("attribute %s at line %d has no value" % (token.text, token.line))
            end = tokens[index - 1].end
            if index < count and tokens[index].kind == ";":
                end = tokens[index].end
                index += 1
            stack[-1].attributes.append(Attribute(token.text, values, token.start, end, token.line))
            continue

        # Group or complex attribute
        if following.kind != "(":
            raise LibertyError("expected ':' or '(' after %s at line %d" % (token.text, token.line))
        arguments = []
        index += 2
        while True:
            argument = expect(index, "')' closing %s at line %d" % (token.text, token.line))
            if argument.kind == ")":
                break
            if argument.kind in ("word", "string"):
                arguments.append(argument.text)
            elif argument.kind != ",":
                raise LibertyError("unexpected '%s' in the arguments of %s at line %d"
                                   % (argument.text, token.text, token.line))
            index += 1
        close = tokens[index]
        index += 1
        if index < count and tokens[index].kind == "{":
            group = Group(token.text, arguments, token.start, tokens[index].end, token.line)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
            continue
        end = close.end
        if index < count and tokens[index].kind == ";":
            end = tokens[index].end
            index += 1
        stack[-1].attributes.append(Attribute(token.text, arguments, token.start, end, token.line))

    if len(stack) > 1:
        raise LibertyError("%s is never closed" % stack[-1].describe())
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1 or root.attributes:
        raise LibertyError("expected exactly one library group and nothing beside it")
    return libraries[0]


def signal_groups(group):
    """Pin groups under a cell, with those inside bus and bundle groups."""
    found = []
    for child in group.groups:
        if child.kind == "pin":
            found.append(child)
        elif child.kind in ("bus", "bundle"):
            found.extend(signal_groups(child))
    return found


def count_groups(group, kind):
    return sum(1 for child in group.groups if child.kind == kind) + \
        sum(count_groups(child, kind) for child in group.groups)


def census(library):
    """Signal pin names, pg_pin names and timing groups of each cell."""
    cells = {}
    for cell in library.children("cell"):
        pins = []
        for pin in signal_groups(cell):
            pins.extend(pin.names)
        pg_pins = [name for pg_pin in cell.children("pg_pin") for name in pg_pin.names]
        cells[cell.names[0]] = (sorted(pins), sorted(pg_pins), count_groups(cell, "timing"))
    return cells


def supply_voltage(library):
    """The corner's supply from nom_voltage and the default operating conditions, which must agree."""
    voltages = {}
    nominal = library.attribute("nom_voltage")
    if nominal:
        voltages["nom_voltage"] = nominal.values[0]
    conditions = library.children("operating_conditions")
    default = library.attribute("default_operating_conditions")
    if default:
        conditions = [group for group in conditions if default.values[0] in group.names]
        if not conditions:
            raise LibertyError("default_operating_conditions %s names no operating_conditions group"
                               % default.values[0])
    if len(conditions) == 1 and conditions[0].attribute("voltage"):
        voltages["operating_conditions (%s)" % conditions[0].names[0]] = conditions[0].attribute("voltage").values[0]
    if not voltages:
        raise LibertyError("library has neither nom_voltage nor operating conditions with a voltage")
    numbers = {}
    for source, text in voltages.items():
        try:
            numbers[source] = float(text)
        except ValueError:
            raise LibertyError("%s is '%s', not a voltage" % (source, text))
        if numbers[source] <= 0:
            raise LibertyError("%s is %s, not a supply voltage" % (source, text))
    if len(set(numbers.values())) > 1:
        raise LibertyError("supply voltages disagree: %s"
                           % ", ".join("%s %s" % (source, text) for source, text in voltages.items()))
    return list(voltages.values())[0]


def indentation(text, position):
    line_start = text.rfind("\n", 0, position) + 1
    return re.match(r"[ \t]*", text[line_start:]).group(0)


def rewrite(text, power, ground, source_name):
    library = parse(text)
    supplies = {power: "primary_power", ground: "primary_ground"}
    edits = []

    # Voltage map beside the voltage unit
    for attribute in library.attributes:
        if attribute.name == "voltage_map":
            raise LibertyError("library already has voltage_map (%s) at line %d"
                               % (", ".join(attribute.values), attribute.line))
    voltage = supply_voltage(library)
    anchor = library.attribute("voltage_unit") or library.attribute("nom_voltage")
    position = anchor.end if anchor else library.body
    margin = indentation(text, anchor.start) if anchor else "  "
    edits.append((position, position, "\n%svoltage_map (%s, %s);\n%svoltage_map (%s, 0);"
                  % (margin, power, voltage, margin, ground)))

    cells = library.children("cell")
    if not cells:
        raise LibertyError("library has no cell")
    for cell in cells:
        if cell.children("pg_pin"):
            raise LibertyError("%s already has pg_pin groups" % cell.describe())
        found = {}
        for pin in signal_groups(cell):
            supply_names = [name for name in pin.names if name in supplies]
            if supply_names:
                if len(pin.names) > 1 or pin not in cell.groups:
                    raise LibertyError("%s holds the supply %s together with other pins or inside a bus"
                                       % (pin.describe(), supply_names[0]))
                if pin.names[0] in found:
                    raise LibertyError("%s repeats the supply %s" % (pin.describe(), pin.names[0]))
                found[pin.names[0]] = pin
                continue

            # Signal pin
            direction = pin.attribute("direction")
            if direction is None:
                raise LibertyError("%s has no direction" % pin.describe())
            for name in ("related_power_pin", "related_ground_pin"):
                if pin.attribute(name):
                    raise LibertyError("%s already has %s" % (pin.describe(), name))
            margin = indentation(text, direction.start)
            edits.append((direction.end, direction.end, "\n%srelated_power_pin : %s;\n%srelated_ground_pin : %s;"
                          % (margin, power, margin, ground)))

        # Bus and bundle groups carry the same relation as their bits
        for group in cell.children("bus", "bundle"):
            direction = group.attribute("direction")
            position = direction.end if direction else group.body
            margin = indentation(text, direction.start) if direction else indentation(text, group.start) + "  "
            edits.append((position, position, "\n%srelated_power_pin : %s;\n%srelated_ground_pin : %s;"
                          % (margin, power, margin, ground)))

        # Supplies as pg_pin groups
        for name, pg_type in supplies.items():
            pin = found.get(name)
            if pin is None:
                raise LibertyError("cell %s has no %s pin" % (cell.names[0], name))
            if pin.groups:
                raise LibertyError("supply %s holds %s, which a pg_pin cannot carry"
                                   % (pin.describe(), pin.groups[0].describe()))
            for attribute in pin.attributes:
                if attribute.name == "capacitance":
                    try:
                        load = float(attribute.values[0])
                    except ValueError:
                        raise LibertyError("%s has capacitance '%s'" % (pin.describe(), attribute.values[0]))
                    if load != 0:
                        raise LibertyError("%s has capacitance %s, which a pg_pin cannot carry"
                                           % (pin.describe(), attribute.values[0]))
                elif attribute.name != "direction":
                    raise LibertyError("%s has %s, which a pg_pin cannot carry" % (pin.describe(), attribute.name))
            margin = indentation(text, pin.start)
            edits.append((pin.start, pin.end, 'pg_pin("%s") {\n%s  voltage_name : %s;\n%s  pg_type : %s;\n%s}'
                          % (name, margin, name, margin, pg_type, margin)))

    edits.sort(key=lambda edit: edit[0])
    for previous, current in zip(edits, edits[1:]):
        if current[0] < previous[1]:
            raise LibertyError("overlapping edits at offset %d" % current[0])
    pieces = []
    position = 0
    for start, end, replacement in edits:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    header = "/* Generated by scripts/liberty_supply_pins.py from %s: supplies %s and %s as pg_pin groups */\n" \
        % (source_name, power, ground)
    result = header + "".join(pieces)
    return result, voltage, check(library, parse(result), power, ground)


def check(before, after, power, ground):
    """The rewrite keeps every signal pin and timing group and relates every signal pin to both supplies."""
    old = census(before)
    new = census(after)
    if sorted(old) != sorted(new):
        raise LibertyError("cells %s became %s" % (sorted(old), sorted(new)))
    for cell, (pins, pg_pins, timing) in old.items():
        new_pins, new_pg_pins, new_timing = new[cell]
        signals = [pin for pin in pins if pin not in (power, ground)]
        if new_pins != signals:
            lost = sorted(set(signals) - set(new_pins))
            raise LibertyError("cell %s has %d signal pins after the rewrite and %d before (lost: %s)"
                               % (cell, len(new_pins), len(signals), ", ".join(lost[:5])))
        if new_pg_pins != sorted([power, ground]):
            raise LibertyError("cell %s has pg_pin groups %s after the rewrite" % (cell, new_pg_pins))
        if new_timing != timing:
            raise LibertyError("cell %s has %d timing groups after the rewrite and %d before"
                               % (cell, new_timing, timing))
    for cell in after.children("cell"):
        for pin in signal_groups(cell):
            for name, supply in (("related_power_pin", power), ("related_ground_pin", ground)):
                attribute = pin.attribute(name)
                if attribute is None or attribute.values != [supply]:
                    raise LibertyError("%s has no %s : %s after the rewrite" % (pin.describe(), name, supply))
    maps = [attribute.values[0] for attribute in after.attributes if attribute.name == "voltage_map"]
    if sorted(maps) != sorted([power, ground]):
        raise LibertyError("voltage_map entries %s after the rewrite" % maps)
    return sum(len(pins) for pins, _, _ in new.values()), sum(timing for _, _, timing in new.values())


def main():
    parser = argparse.ArgumentParser(description="Give a write_timing_model Liberty its supplies as pg_pin groups.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    arguments = parser.parse_args()

    try:
        with open(arguments.input) as handle:
            text = handle.read()
        name = os.path.basename(arguments.input)
        result, voltage, (pins, timing) = rewrite(text, arguments.power, arguments.ground, name)
    except (LibertyError, OSError, UnicodeDecodeError) as error:
        print("liberty_supply_pins: %s: %s" % (arguments.input, error), file=sys.stderr)
        return 1

    # Written beside the output and moved into place, so that a failed run leaves no partial Liberty
    temporary = arguments.output + ".tmp"
    try:
        with open(temporary, "w") as handle:
            handle.write(result)
        os.replace(temporary, arguments.output)
    except OSError as error:
        print("liberty_supply_pins: %s: %s" % (arguments.output, error), file=sys.stderr)
        return 1
    print("liberty_supply_pins: %s: %s at %s V and %s at 0 V as pg_pin groups, %d signal pins related, "
          "%d timing groups kept" % (arguments.output, arguments.power, voltage, arguments.ground, pins, timing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
