#!/usr/bin/env python3
# Reserved M7 tracks of the routed top

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

LAYER = "M7"
SHOWN = 10

# Orientations as DEF names them, applied to a point relative to its origin.
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

NET_KEYS = {"USE", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY",
            "XTALK", "SHIELDNET", "NONDEFAULTRULE"}
SPECIAL_KEYS = {"USE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "VOLTAGE"}
PIN_KEYS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE", "MUSTJOIN"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS"}
SHAPE_SECTIONS = {"PINS", "FILLS", "SPECIALNETS", "NETS"}


class ParseError(Exception):
    pass


def give_up(detail):
    print(f"FAIL read: {detail}")
    print("check_m7_tracks: stopped")
    sys.exit(1)


# Lengths are kept in half DEF units, so that a wire of odd width stays whole.
def half_units(value, dbu, where):
    try:
        scaled = Decimal(value) * dbu * 2
    except InvalidOperation:
        raise ParseError(f"{where}: {value} is not a number")
    if scaled != scaled.to_integral_value():
        raise ParseError(f"{where}: {value} um is not a whole number of half DEF units")
    return int(scaled)


def show(half):
    return str(half // 2) if half % 2 == 0 else f"{half / 2:.1f}"


def show_rect(rect):
    return f"( {show(rect[0])} {show(rect[1])} ) ( {show(rect[2])} {show(rect[3])} )"


# technology LEF

def lef_blocks(text):
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r'"[^"]*"', '""', text, flags=re.S)
    words = text.split()
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO") and index + 1 < len(words):
            name = words[index + 1]
            end = index + 2
            while end + 1 < len(words) and not (words[end] == "END" and words[end + 1] == name):
                end += 1
            if end + 1 >= len(words):
                raise ParseError(f"{word} {name} has no END {name}")
            yield word, name, words[index + 2:end]
            index = end + 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            end = index + 1
            while end + 1 < len(words) and not (words[end] == "END" and words[end + 1] == word):
                end += 1
            index = end + 2
        elif word == "BEGINEXT":
            index = words.index("ENDEXT", index) + 1 if "ENDEXT" in words[index:] else len(words)
        elif word == "END" and index + 1 < len(words) and words[index + 1] == "LIBRARY":
            break
        else:
            while index < len(words) and words[index] != ";":
                index += 1
            index += 1


def statements(words):
    current = []
    for word in words:
        if word == ";":
            if current:
                yield current
            current = []
        else:
            current.append(word)
    if current:
        yield current


def read_lef(path, dbu):
    try:
        text = open(path).read()
    except OSError as error:
        give_up(f"cannot read LEF {path}: {error}")
    kinds = {}
    widths = {}
    spacing = None
    table = None
    vias = {}
    rules = {}
    lef_vias = []
    for kind, name, body in lef_blocks(text):
        where = f"{path}: {kind} {name}"
        if kind == "LAYER":
            for words in statements(body):
                if words[0] == "TYPE" and len(words) == 2:
                    kinds[name] = words[1]
                elif words[0] == "WIDTH" and len(words) == 2:
                    widths[name] = half_units(words[1], dbu, where)
                elif name == LAYER and words[0] == "SPACING" and len(words) == 2:
                    value = half_units(words[1], dbu, where)
                    spacing = value if spacing is None else min(spacing, value)
                elif name == LAYER and words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
                    table = spacing_table(words, dbu, where)
                    value = table[1][0][1][0]
                    spacing = value if spacing is None else min(spacing, value)
        elif kind == "VIA":
            lef_vias.append((name, body, where))
        elif kind == "NONDEFAULTRULE":
            rules[name] = lef_rule(body, dbu, where)
    for name, body, where in lef_vias:
        vias[name] = lef_via(body, kinds, dbu, where)
    if kinds.get(LAYER) != "ROUTING":
        give_up(f"{path} defines no routing layer {LAYER}")
    if LAYER not in widths or spacing is None:
        give_up(f"{path} gives no width or no spacing for {LAYER}")
    if table is None:
        table = ([0], [(0, [spacing])])
    return kinds, widths, spacing, table, vias, rules


# SPACINGTABLE PARALLELRUNLENGTH p1 p2 ... WIDTH w1 s11 s12 ... WIDTH w2 ... :
# the run lengths, and rows of (width, spacings by run length), widest last
def spacing_table(words, dbu, where):
    try:
        first = words.index("WIDTH")
    except ValueError:
        give_up(f"{where}: SPACINGTABLE without WIDTH rows")
    runs = [half_units(word, dbu, where) for word in words[2:first]]
    if not runs:
        give_up(f"{where}: SPACINGTABLE without parallel run lengths")
    rows = []
    rest = words[first:]
    step = len(runs) + 2
    if len(rest) % step:
        give_up(f"{where}: SPACINGTABLE rows do not match its {len(runs)} run lengths")
    for at in range(0, len(rest), step):
        if rest[at] != "WIDTH":
            give_up(f"{where}: SPACINGTABLE row without WIDTH")
        width = half_units(rest[at + 1], dbu, where)
        rows.append((width, [half_units(word, dbu, where) for word in rest[at + 2:at + step]]))
    return runs, sorted(rows)


def lef_rule(body, dbu, where):
    layers = {}
    index = 0
    while index < len(body):
        if body[index] == "LAYER":
            name = body[index + 1]
            end = body.index("END", index)
            for words in statements(body[index + 2:end]):
                if words[0] == "WIDTH":
                    layers.setdefault(name, {})["width"] = half_units(words[1], dbu, where)
                elif words[0] == "WIREEXTENSION":
                    layers.setdefault(name, {})["extension"] = half_units(words[1], dbu, where)
            index = end + 2
        else:
            index += 1
    return layers


def lef_via(body, kinds, dbu, where):
    parts = list(statements([word for word in body if word not in ("DEFAULT", "Default", "TOPOFSTACKONLY")]))
    if any(words[0] == "VIARULE" for words in parts):
        values = {words[0]: words[1:] for words in parts}
        return generated_via(values, kinds, lambda value: half_units(value, dbu, where), where)
    layers = []
    shapes = []
    layer = None
    for words in parts:
        if words[0] == "LAYER":
            layer = words[1]
            layers.append(layer)
        elif words[0] in ("RECT", "POLYGON") and layer is not None:
            numbers = [word for word in words[1:] if word != "MASK"]
            if words[1] == "MASK":
                numbers = numbers[1:]
            if layer == LAYER:
                shapes.append(bounding([half_units(value, dbu, where) for value in numbers], where))
        elif words[0] not in ("RESISTANCE", "PROPERTY", "FOREIGN"):
            raise ParseError(f"{where}: statement {' '.join(words)} not understood")
    return make_via(layers, shapes, kinds, where)


def bounding(numbers, where):
    if len(numbers) < 4 or len(numbers) % 2:
        raise ParseError(f"{where}: a shape needs an even count of at least four coordinates")
    xs = numbers[0::2]
    ys = numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def make_via(layers, shapes, kinds, where):
    routing = [layer for layer in layers if kinds.get(layer) == "ROUTING"]
    unknown = [layer for layer in layers if layer not in kinds]
    if unknown:
        raise ParseError(f"{where}: layers {' '.join(unknown)} are not in the technology LEF")
    return {"layers": routing, "shapes": shapes}


# A generated via: the cut array is centred on the origin, and each metal is the
# array grown by its enclosure and moved by its offset.
def generated_via(values, kinds, scale, where):
    try:
        cut_x, cut_y = (scale(value) for value in values["CUTSIZE"][:2])
        bottom, _, top = values["LAYERS"][:3]
        space_x, space_y = (scale(value) for value in values["CUTSPACING"][:2])
        enclosure = [scale(value) for value in values["ENCLOSURE"][:4]]
        rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"])[:2])
        origin = [scale(value) for value in values.get("ORIGIN", ["0", "0"])[:2]]
        offset = [scale(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])[:4]]
    except (KeyError, ValueError) as error:
        raise ParseError(f"{where}: generated via not understood ({error})")
    if len(enclosure) != 4 or len(origin) != 2 or len(offset) != 4:
        raise ParseError(f"{where}: generated via with too few values")
    span_x = columns * cut_x + (columns - 1) * space_x
    span_y = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                                          (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        if layer == LAYER:
            centre_x = origin[0] + shift_x
            centre_y = origin[1] + shift_y
            half_x = span_x // 2 + enclose_x
            half_y = span_y // 2 + enclose_y
            if span_x % 2 or span_y % 2:
                raise ParseError(f"{where}: cut array of odd size in half DEF units")
            shapes.append((centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
    return make_via([bottom, values["LAYERS"][1], top], shapes, kinds, where)


# DEF statements

def def_statements(path):
    try:
        handle = open(path)
    except OSError as error:
        give_up(f"cannot read DEF {path}: {error}")
    with handle:
        current = []
        start = 0
        for number, line in enumerate(handle, 1):
            words = re.findall(r'"[^"]*"|\S+', line) if '"' in line else line.split()
            if not words:
                continue
            if not current and words[0] == "END":
                yield number, words
                continue
            if not current:
                start = number
            while ";" in words:
                end = words.index(";")
                current += words[:end + 1]
                yield start, current
                current = []
                start = number
                words = words[end + 1:]
            current += words
        if current:
            raise ParseError(f"line {start}: statement without an end")


class Cursor:
    def __init__(self, words, where):
        self.words = words
        self.index = 0
        self.where = where

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.words[position] if position < len(self.words) else ";"

    def take(self):
        if self.index >= len(self.words):
            self.fail("statement ends too early")
        word = self.words[self.index]
        self.index += 1
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            self.fail(f"{word} expected, {found} found")

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            self.fail(f"{word} is not a whole number of DEF units")

    def point(self, last=None):
        self.expect("(")
        values = []
        while self.peek() != ")":
            values.append(self.take())
        self.take()
        if len(values) not in (2, 3):
            self.fail(f"point ( {' '.join(values)} ) not understood")
        coordinates = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if last is None:
                    self.fail("* with no point before it")
                coordinates.append(last[axis])
            else:
                try:
                    coordinates.append(int(value) * 2)
                except ValueError:
                    self.fail(f"coordinate {value} not understood")
        extension = None
        if len(values) == 3:
            try:
                extension = int(values[2]) * 2
            except ValueError:
                self.fail(f"extension {values[2]} not understood")
        return coordinates[0], coordinates[1], extension

    def skip_part(self):
        while self.peek() not in ("+", ";"):
            self.take()

    def skip_group(self):
        self.expect("(")
        while self.take() != ")":
            pass

    def fail(self, detail):
        raise ParseError(f"{self.where}: {detail}")


class Check:
    def __init__(self, kinds, widths, spacing, table, vias, rules):
        self.kinds = kinds
        self.widths = widths
        self.spacing = spacing
        self.table = table
        self.vias = vias
        self.rules = rules
        self.dbu = None
        self.die = None
        self.tracks = []
        self.reserved = None
        self.counts = {}
        self.blocking = {}
        self.offenders = {}
        self.routed_nets = 0
        self.nets = 0
        self.special_nets = []
        self.sections = set()
        self.ended = False

    # find the reserved tracks from the two kept patterns

    def find_reserved(self):
        if self.dbu is None or self.die is None:
            give_up("UNITS and DIEAREA must come before the shapes")
        patterns = sorted((start, count, step) for axis, start, count, step in self.tracks if axis == "X")
        rows = [f"{start} + {step}n ({count})" for start, count, step in patterns]
        print(f"  {LAYER} X track patterns: {', '.join(rows) or 'none'}")
        if len(patterns) != 2:
            return self.bad_tracks(f"{len(patterns)} X patterns on {LAYER}, not two")
        (first, first_count, step), (second, second_count, second_step) = patterns
        if step != second_step or step % 3:
            return self.bad_tracks(f"steps {step} and {second_step} are not one step divisible by 3")
        pitch = step // 3
        if second - first != pitch:
            return self.bad_tracks(f"the patterns start {second - first} apart, not one pitch ({pitch})")
        if first_count - second_count not in (0, 1) or second_count < 1:
            return self.bad_tracks(f"{first_count} and {second_count} tracks do not come from one grid")
        origin = first - pitch
        low_x, low_y, high_x, high_y = self.die
        if origin < low_x:
            return self.bad_tracks(f"the first reserved track at x = {origin} lies off the die")

        # The last reserved track stands beyond the last kept one when it is on the die.
        full = 3 * second_count + 2 if first_count > second_count else 3 * second_count
        if full % 3 == 0 and origin + full * pitch <= high_x:
            full += 1
        if origin + (full - 1) * pitch > high_x:
            return self.bad_tracks(f"the grid of {full} tracks runs past the die")
        count = (full + 2) // 3
        self.reserved = (origin * 2, pitch * 6, count, low_y * 2, high_y * 2)
        print(f"PASS tracks: {count} of {full} {LAYER} tracks reserved, x = {origin} + {step}n "
              f"(grid {origin} + {pitch}n, pitch {pitch} DEF units)")

    def bad_tracks(self, detail):
        print(f"FAIL tracks: {detail}")
        print("check_m7_tracks: stopped, the reserved tracks cannot be found")
        sys.exit(1)

    # The spacing that a shape needs to a minimum-width wire beside it: the row
    # of the wider of the two, the column of the run along the wire.
    def space_for(self, rect):
        runs, rows = self.table
        width = max(min(rect[2] - rect[0], rect[3] - rect[1]), self.widths[LAYER])
        run = rect[3] - rect[1]
        spacings = [row for row in rows if row[0] <= width][-1][1]
        return [space for length, space in zip(runs, spacings) if length <= run][-1]

    # A shape blocks a reserved track when a minimum-width wire on the track,
    # running over the whole die, would touch it or come closer than the spacing
    # that the spacing table gives for the shape's width.
    def judge(self, group, kind, owner, rect):
        self.counts[(group, kind)] = self.counts.get((group, kind), 0) + 1
        origin, step, count, low_y, high_y = self.reserved
        half = self.widths[LAYER] // 2
        space = self.space_for(rect)
        reach = half + space
        first = max(0, (rect[0] - reach - origin) // step + 1)
        last = min(count - 1, -((origin - rect[2] - reach) // step) - 1)
        gap_y = max(0, rect[1] - high_y, low_y - rect[3])
        for index in range(first, last + 1):
            track = origin + index * step
            gap_x = max(0, rect[0] - (track + half), (track - half) - rect[2])
            if gap_x * gap_x + gap_y * gap_y < space * space:
                self.blocking[group] = self.blocking.get(group, 0) + 1
                shown = self.offenders.setdefault(group, [])
                if len(shown) < SHOWN:
                    shown.append(f"{owner} {LAYER} {kind} {show_rect(rect)} on the track at x = {show(track)}")
                return

    def place(self, shapes, x, y, orient):
        turn = ORIENTS[orient]
        for shape in shapes:
            corners = [turn(shape[0], shape[1]), turn(shape[2], shape[3])]
            yield (min(corners[0][0], corners[1][0]) + x, min(corners[0][1], corners[1][1]) + y,
                   max(corners[0][0], corners[1][0]) + x, max(corners[0][1], corners[1][1]) + y)

    def other_layer(self, via, layer, cursor):
        layers = self.vias[via]["layers"]
        if layer not in layers:
            cursor.fail(f"via {via} placed on {layer}, which it does not connect")
        rest = [name for name in layers if name != layer]
        return rest[0] if rest else layer

    def via_orient(self, cursor):
        return cursor.take() if cursor.peek() in ORIENTS else "N"

    # header statements

    def header(self, words, where):
        if words[0] == "UNITS":
            self.dbu = int(words[3])
        elif words[0] == "DIEAREA":
            cursor = Cursor(words, where)
            cursor.take()
            points = []
            while cursor.peek() == "(":
                x, y, _ = cursor.point()
                points += [x // 2, y // 2]
            self.die = bounding(points, where)
        elif words[0] == "TRACKS":
            cursor = Cursor(words, where)
            cursor.take()
            axis = cursor.take()
            start = cursor.number()
            cursor.expect("DO")
            count = cursor.number()
            cursor.expect("STEP")
            step = cursor.number()
            if cursor.peek() == "MASK":
                cursor.take()
                cursor.take()
                if cursor.peek() == "SAMEMASK":
                    cursor.take()
            cursor.expect("LAYER")
            while cursor.peek() != ";":
                if cursor.take() == LAYER:
                    self.tracks.append((axis, start, count, step))

    # VIAS

    def via_statement(self, words, where):
        cursor = Cursor(words, where)
        cursor.expect("-")
        name = cursor.take()
        values = {}
        layers = []
        shapes = []
        while cursor.peek() != ";":
            cursor.expect("+")
            key = cursor.take()
            if key in ("RECT", "POLYGON"):
                layer = cursor.take()
                if cursor.peek() == "+" and cursor.peek(1) == "MASK":
                    cursor.index += 3
                points = []
                while cursor.peek() == "(":
                    x, y, _ = cursor.point(points[-2:] if points else None)
                    points += [x, y]
                layers.append(layer)
                if layer == LAYER:
                    shapes.append(bounding(points, where))
            else:
                values[key] = []
                while cursor.peek() not in ("+", ";"):
                    values[key].append(cursor.take())
        if "VIARULE" in values:
            self.vias[name] = generated_via(values, self.kinds, lambda value: int(value) * 2, where)
        elif layers:
            self.vias[name] = make_via(list(dict.fromkeys(layers)), shapes, self.kinds, where)
        else:
            cursor.fail(f"via {name} has no shapes")

    # NONDEFAULTRULES

    def rule_statement(self, words, where):
        cursor = Cursor(words, where)
        cursor.expect("-")
        name = cursor.take()
        layers = {}
        while cursor.peek() != ";":
            cursor.expect("+")
            key = cursor.take()
            if key == "LAYER":
                layer = cursor.take()
                cursor.expect("WIDTH")
                layers[layer] = {"width": cursor.number() * 2}
                while cursor.peek() not in ("+", ";"):
                    if cursor.take() == "WIREEXT":
                        layers[layer]["extension"] = cursor.number() * 2
            else:
                cursor.skip_part()
        self.rules[name] = layers

    def wire_width(self, layer, rule, cursor):
        if rule is not None and layer in self.rules[rule]:
            return self.rules[rule][layer]["width"], self.rules[rule][layer].get("extension")
        if layer not in self.widths:
            cursor.fail(f"layer {layer} has no width in the technology LEF")
        return self.widths[layer], None

    # NETS

    def net_statement(self, words, where):
        cursor = Cursor(words, where)
        cursor.expect("-")
        name = cursor.take()
        cursor.where = f"{where} (net {name})"
        self.nets += 1
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
            if rule not in self.rules:
                cursor.fail(f"nondefault rule {rule} is not defined")
        while cursor.peek() == "(":
            cursor.skip_group()
        routed = False
        while cursor.peek() != ";":
            cursor.expect("+")
            key = cursor.take()
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routed = True
                self.regular_wiring(cursor, name, rule)
            elif key in NET_KEYS:
                cursor.skip_part()
            else:
                cursor.fail(f"+ {key} is not handled")
        if routed:
            self.routed_nets += 1

    def regular_wiring(self, cursor, net, rule):
        layer = None
        last = None
        while True:
            word = cursor.peek()
            if word in ("+", ";"):
                return
            if layer is None or word == "NEW":
                if word == "NEW":
                    cursor.take()
                layer = cursor.take()
                width, extension = self.wire_width(layer, rule, cursor)
                last = None
                while cursor.peek() in ("TAPER", "TAPERRULE", "STYLE"):
                    modifier = cursor.take()
                    if modifier == "TAPER":
                        width, extension = self.wire_width(layer, None, cursor)
                    elif modifier == "TAPERRULE":
                        taper = cursor.take()
                        if taper not in self.rules:
                            cursor.fail(f"taper rule {taper} is not defined")
                        width, extension = self.wire_width(layer, taper, cursor)
                    else:
                        cursor.fail("STYLE wiring is not handled")
                continue
            if word == "(":
                point = cursor.point(last)
                if last is not None and layer == LAYER:
                    self.segment("signal", net, last, point, width,
                                 width // 2 if extension is None else extension)
                last = point
            elif word == "VIRTUAL":
                cursor.take()
                last = cursor.point(last)
            elif word == "RECT":
                cursor.take()
                cursor.expect("(")
                deltas = [cursor.number() * 2 for _ in range(4)]
                cursor.expect(")")
                if last is None:
                    cursor.fail("RECT with no point before it")
                if layer == LAYER:
                    self.judge("signal", "patch", f"net {net}",
                               (last[0] + min(deltas[0], deltas[2]), last[1] + min(deltas[1], deltas[3]),
                                last[0] + max(deltas[0], deltas[2]), last[1] + max(deltas[1], deltas[3])))
            elif word == "MASK":
                cursor.take()
                cursor.take()
            elif word in self.vias:
                cursor.take()
                orient = self.via_orient(cursor)
                if last is None:
                    cursor.fail(f"via {word} with no point before it")
                for rect in self.place(self.vias[word]["shapes"], last[0], last[1], orient):
                    self.judge("signal", "via", f"net {net}", rect)
                layer = self.other_layer(word, layer, cursor)
                width, extension = self.wire_width(layer, rule, cursor)
            else:
                cursor.fail(f"{word} is neither a point, a patch nor a known via")

    # A wire between two points, each end carried past its point by the
    # extension given there or by the default one.
    def segment(self, group, owner, start, end, width, extension):
        x1, y1, start_extension = start
        x2, y2, end_extension = end
        start_extension = extension if start_extension is None else start_extension
        end_extension = extension if end_extension is None else end_extension
        half = width // 2
        if x1 == x2 and y1 == y2:
            reach = max(half, start_extension, end_extension)
            rect = (x1 - reach, y1 - reach, x1 + reach, y1 + reach)
        elif x1 == x2:
            low, high = (start_extension, end_extension) if y1 < y2 else (end_extension, start_extension)
            rect = (x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high)
        elif y1 == y2:
            low, high = (start_extension, end_extension) if x1 < x2 else (end_extension, start_extension)
            rect = (min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half)
        else:
            raise ParseError(f"{owner}: diagonal {LAYER} wire is not handled")
        self.judge(group, "wire", f"net {owner}", rect)

    # SPECIALNETS

    def special_statement(self, words, where):
        cursor = Cursor(words, where)
        cursor.expect("-")
        name = cursor.take()
        cursor.where = f"{where} (special net {name})"
        use = "unknown use"
        if "USE" in words:
            use = words[words.index("USE") + 1]
        self.special_nets.append(f"{name} ({use})")
        while cursor.peek() == "(":
            cursor.skip_group()
        while cursor.peek() != ";":
            cursor.expect("+")
            key = cursor.take()
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    cursor.take()
                self.special_wiring(cursor, name)
            elif key in ("RECT", "POLYGON"):
                layer = cursor.take()
                if cursor.peek() == "+" and cursor.peek(1) == "MASK":
                    cursor.index += 3
                points = []
                while cursor.peek() == "(":
                    x, y, _ = cursor.point(points[-2:] if points else None)
                    points += [x, y]
                if layer == LAYER:
                    self.judge("supply", key.lower(), f"net {name}", bounding(points, cursor.where))
            elif key == "VIA":
                via = cursor.take()
                if via not in self.vias:
                    cursor.fail(f"via {via} is not defined")
                if cursor.peek() == "+" and cursor.peek(1) == "MASK":
                    cursor.index += 3
                orient = self.via_orient(cursor)
                while cursor.peek() == "(":
                    x, y, _ = cursor.point()
                    for rect in self.place(self.vias[via]["shapes"], x, y, orient):
                        self.judge("supply", "via", f"net {name}", rect)
            elif key in SPECIAL_KEYS:
                cursor.skip_part()
            else:
                cursor.fail(f"+ {key} is not handled")

    def special_wiring(self, cursor, net):
        layer = None
        last = None
        width = 0
        while True:
            word = cursor.peek()
            if word == "+" and cursor.peek(1) == "SHAPE":
                cursor.index += 3
                continue
            if word == "+" and cursor.peek(1) == "STYLE":
                cursor.fail("STYLE wiring is not handled")
            if word in ("+", ";"):
                return
            if layer is None or word == "NEW":
                if word == "NEW":
                    cursor.take()
                layer = cursor.take()
                width = cursor.number() * 2
                last = None
                continue
            # Special wires end flush with their points, as the layout database reads them.
            if word == "(":
                point = cursor.point(last)
                if last is not None and layer == LAYER:
                    self.segment("supply", net, last, point, width, 0)
                last = point
            elif word == "MASK":
                cursor.take()
                cursor.take()
            elif word in self.vias:
                cursor.take()
                orient = self.via_orient(cursor)
                if last is None:
                    cursor.fail(f"via {word} with no point before it")
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if cursor.peek() == "DO":
                    cursor.take()
                    columns = cursor.number()
                    cursor.expect("BY")
                    rows = cursor.number()
                    cursor.expect("STEP")
                    step_x = cursor.number() * 2
                    step_y = cursor.number() * 2
                shapes = self.vias[word]["shapes"]
                if shapes:
                    for column in range(columns):
                        for row in range(rows):
                            for rect in self.place(shapes, last[0] + column * step_x, last[1] + row * step_y, orient):
                                self.judge("supply", "via", f"net {net}", rect)
                layer = self.other_layer(word, layer, cursor)
            else:
                cursor.fail(f"{word} is neither a point nor a known via")

    # PINS

    def pin_statement(self, words, where):
        cursor = Cursor(words, where)
        cursor.expect("-")
        name = cursor.take()
        cursor.where = f"{where} (pin {name})"
        ports = [{"shapes": [], "place": None}]
        net = words[words.index("NET") + 1] if "NET" in words else "none"
        while cursor.peek() != ";":
            cursor.expect("+")
            key = cursor.take()
            port = ports[-1]
            if key == "PORT":
                if port["shapes"] or port["place"]:
                    ports.append({"shapes": [], "place": None})
            elif key in ("LAYER", "POLYGON"):
                layer = cursor.take()
                while cursor.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    cursor.take()
                    cursor.take()
                points = []
                while cursor.peek() == "(":
                    x, y, _ = cursor.point(points[-2:] if points else None)
                    points += [x, y]
                if layer == LAYER:
                    port["shapes"].append(bounding(points, cursor.where))
            elif key == "VIA":
                via = cursor.take()
                if via not in self.vias:
                    cursor.fail(f"via {via} is not defined")
                if cursor.peek() == "MASK":
                    cursor.index += 2
                x, y, _ = cursor.point()
                port["shapes"] += list(self.place(self.vias[via]["shapes"], x, y, "N"))
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, _ = cursor.point()
                orient = cursor.take()
                if orient not in ORIENTS:
                    cursor.fail(f"orientation {orient} not understood")
                port["place"] = (x, y, orient)
            elif key in PIN_KEYS or key.startswith("ANTENNA"):
                cursor.skip_part()
            else:
                cursor.fail(f"+ {key} is not handled")
        for port in ports:
            if port["shapes"] and port["place"] is None:
                cursor.fail(f"pin shapes on {LAYER} with no placement")
            if port["shapes"]:
                for rect in self.place(port["shapes"], *port["place"]):
                    self.judge("pins", "pin", f"pin {name} (net {net})", rect)

    # FILLS

    def fill_statement(self, words, where):
        cursor = Cursor(words, where)
        cursor.expect("-")
        kind = cursor.take()
        name = cursor.take()
        while cursor.peek() == "+":
            cursor.take()
            if cursor.take() == "MASK":
                cursor.take()
        if kind == "VIA":
            if name not in self.vias:
                cursor.fail(f"via {name} is not defined")
            while cursor.peek() == "(":
                x, y, _ = cursor.point()
                for rect in self.place(self.vias[name]["shapes"], x, y, "N"):
                    self.judge("fill", "via", "fill", rect)
            return
        while cursor.peek() in ("RECT", "POLYGON"):
            cursor.take()
            points = []
            while cursor.peek() == "(":
                x, y, _ = cursor.point(points[-2:] if points else None)
                points += [x, y]
            if name == LAYER:
                self.judge("fill", "rect", "fill", bounding(points, cursor.where))

    def read(self, path):
        handlers = {"VIAS": self.via_statement, "NONDEFAULTRULES": self.rule_statement, "NETS": self.net_statement,
                    "SPECIALNETS": self.special_statement, "PINS": self.pin_statement, "FILLS": self.fill_statement}
        section = None
        for line, words in def_statements(path):
            where = f"{path}:{line}"
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                    self.sections.add(section)
                    if section in SHAPE_SECTIONS and self.reserved is None:
                        self.find_reserved()
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    self.ended = True
                    break
                else:
                    self.header(words, where)
            elif words[0] == "END":
                if words[1:2] != [section]:
                    raise ParseError(f"{where}: END {section} expected")
                section = None
            elif section in handlers:
                handlers[section](words, where)
        if not self.ended:
            raise ParseError(f"{path} ends {f'inside {section}' if section else 'with no END DESIGN'}")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--tech-lef", required=True)
arguments = parser.parse_args()

print(f"check_m7_tracks: reading {arguments.def_path}")

# take the DEF units first, since the LEF is read in them
units = None
try:
    with open(arguments.def_path) as handle:
        for text in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;", text)
            if found:
                units = int(found.group(1))
                break
except OSError as error:
    give_up(f"cannot read DEF {arguments.def_path}: {error}")
if units is None:
    give_up(f"{arguments.def_path} has no UNITS DISTANCE MICRONS statement")

# read the LEF, then judge every shape of the DEF as it is read
try:
    check = Check(*read_lef(arguments.tech_lef, units))
    print(f"  {LAYER} from {arguments.tech_lef}: width {show(check.widths[LAYER])}, "
          f"spacing {', '.join(f'{show(row[1][0])} from width {show(row[0])}' for row in check.table[1])} "
          f"({units} DEF units per um)")
    check.read(arguments.def_path)
except ParseError as error:
    give_up(str(error))

if "NETS" not in check.sections:
    give_up(f"{arguments.def_path} has no NETS section")
if check.reserved is None:
    give_up(f"{arguments.def_path} has no shapes to check")

# count the shapes by kind and judge each group
failures = 0
groups = (("signal", ("wire", "via", "patch")), ("pins", ("pin",)), ("supply", ("wire", "via", "rect", "polygon")),
          ("fill", ("rect", "via")))
plurals = {"patch": "patches"}
for group, kinds in groups:
    counts = ", ".join(f"{check.counts.get((group, kind), 0)} {plurals.get(kind, kind + 's')}" for kind in kinds)
    print(f"  {LAYER} shapes, {group}: {counts}")
print(f"  nets: {check.routed_nets} of {check.nets} routed; special nets: {', '.join(check.special_nets) or 'none'}")
if check.routed_nets == 0:
    print("FAIL routing: the NETS section holds no routing")
    failures += 1
for group, kinds in groups:
    total = sum(check.counts.get((group, kind), 0) for kind in kinds)
    if group == "fill" and total == 0 and "FILLS" not in check.sections:
        continue
    blocking = check.blocking.get(group, 0)
    if blocking:
        failures += 1
        print(f"FAIL {group}: {blocking} of {total} {LAYER} shapes block a reserved track")
        for line in check.offenders[group]:
            print(f"  {line}")
        if blocking > SHOWN:
            print(f"  and {blocking - SHOWN} more")
    else:
        print(f"PASS {group}: {total} {LAYER} shapes, none blocks a reserved track")

if failures:
    print(f"check_m7_tracks: {failures} checks failed")
    sys.exit(1)
print("check_m7_tracks: all checks passed")
