#!/usr/bin/env python3
import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+$|\d+$")
DECLARATIONS = {"input", "output", "inout", "wire"}
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
LIBRARY = re.compile(r"_ASAP7_75t_[A-Z]+$")
DRIVE = re.compile(r"x(\d+|\d*p\d+)f?$")


class ParseError(Exception):
    pass


def tokens(path, text):
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        position = 0
        while True:
            while position < len(line) and line[position].isspace():
                position += 1
            if position == len(line) or line.startswith("//", position):
                break
            match = TOKEN.match(line, position)
            if not match:
                raise ParseError(f"{path}:{number}: cannot parse '{line.strip()}'")
            found.append((match.group(), number, line.strip()))
            position = match.end()
    return found


class Statement:
    def __init__(self, path, items):
        self.path = path
        self.items = items
        self.index = 0

    def fail(self):
        _, number, line = self.items[min(self.index, len(self.items) - 1)]
        raise ParseError(f"{self.path}:{number}: cannot parse '{line}'")

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            self.fail()
        self.index += 1
        return word

    def name(self):
        word = self.take()
        if not IDENTIFIER.match(word):
            self.index -= 1
            self.fail()
        return word.lstrip("\\")

    def end(self):
        if self.index != len(self.items):
            self.fail()

    def select(self):
        self.take("[")
        if not CONSTANT.match(self.take()):
            self.index -= 1
            self.fail()
        if self.peek() == ":":
            self.take()
            if not CONSTANT.match(self.take()):
                self.index -= 1
                self.fail()
        self.take("]")

    def expression(self):
        word = self.peek()
        if word == "{":
            self.take()
            self.expression()
            while self.peek() == ",":
                self.take()
                self.expression()
            self.take("}")
        elif word is not None and CONSTANT.match(word):
            self.take()
        else:
            self.name()
            if self.peek() == "[":
                self.select()


def read(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"cannot read {path}: {error}")

    # statements end at a semicolon, except endmodule
    statements = []
    current = []
    for item in tokens(path, text):
        if item[0] == "endmodule" and not current:
            statements.append([item])
            continue
        current.append(item)
        if item[0] == ";":
            statements.append(current[:-1])
            current = []
    if current:
        raise ParseError(f"{path}:{current[0][1]}: statement without its ';' at the end of the file")

    modules = 0
    inside = False
    cells = {}
    for items in statements:
        statement = Statement(path, items)
        if not items:
            raise ParseError(f"{path}: empty statement")
        word = items[0][0]
        if word == "module":
            if inside:
                statement.fail()
            statement.take()
            statement.name()
            if statement.peek() == "(":
                statement.take()
                statement.name()
                while statement.peek() == ",":
                    statement.take()
                    statement.name()
                statement.take(")")
            statement.end()
            modules += 1
            inside = True
        elif word == "endmodule":
            if not inside:
                statement.fail()
            inside = False
        elif not inside:
            statement.fail()
        elif word in DECLARATIONS:
            statement.take()
            if statement.peek() == "[":
                statement.select()
            statement.name()
            while statement.peek() == ",":
                statement.take()
                statement.name()
            statement.end()
        elif word == "assign":
            statement.take()
            statement.expression()
            statement.take("=")
            statement.expression()
            statement.end()
        else:
            # a cell, with its pins connected by name
            master = statement.name()
            name = statement.name()
            statement.take("(")
            if statement.peek() == ".":
                while True:
                    statement.take(".")
                    statement.name()
                    statement.take("(")
                    if statement.peek() != ")":
                        statement.expression()
                    statement.take(")")
                    if statement.peek() != ",":
                        break
                    statement.take()
            statement.take(")")
            statement.end()
            if name in cells:
                raise ParseError(f"{path}:{items[0][1]}: instance {name} appears twice")
            cells[name] = master

    if inside:
        raise ParseError(f"{path}: module without endmodule")
    if modules != 1:
        raise ParseError(f"{path}: {modules} modules, where one flat module is expected")
    logic = {name: master for name, master in cells.items() if not PHYSICAL.match(master)}
    if not logic:
        raise ParseError(f"{path}: no cells besides filler")
    return logic, len(cells) - len(logic)


def kind_of(master):
    if not LIBRARY.search(master):
        return master
    return DRIVE.sub("", LIBRARY.sub("", master))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="final netlist of release 1.0")
    parser.add_argument("new", help="final netlist of release 1.1")
    args = parser.parse_args()

    try:
        old, old_filler = read(args.old)
        new, new_filler = read(args.new)
    except ParseError as error:
        sys.exit(f"eco_cells: {error}")

    # a resized cell counts under the kind of its 1.0 master
    counts = collections.defaultdict(collections.Counter)
    resized = []
    for name, master in old.items():
        if name not in new:
            counts[kind_of(master)]["removed"] += 1
        elif new[name] == master:
            counts[kind_of(master)]["kept"] += 1
        else:
            counts[kind_of(master)]["resized"] += 1
            resized.append((name, master, new[name]))
    for name, master in new.items():
        if name not in old:
            counts[kind_of(master)]["added"] += 1
    totals = collections.Counter()
    for kind in counts.values():
        totals.update(kind)

    columns = ("kept", "resized", "removed", "added")
    blank = ""
    print(f"release 1.0 netlist: {args.old}")
    print(f"release 1.1 netlist: {args.new}")
    print()
    print(f"{'cells by instance name, filler aside':<40} {'1.0':>7} {'1.1':>7}")
    print(f"{'all cells':<40} {len(old):>7} {len(new):>7}")
    print(f"{'  kept, same master':<40} {totals['kept']:>7} {totals['kept']:>7}")
    print(f"{'  kept, resized':<40} {totals['resized']:>7} {totals['resized']:>7}")
    print(f"{'  removed, in 1.0 only':<40} {totals['removed']:>7} {blank:>7}")
    print(f"{'  added, in 1.1 only':<40} {blank:>7} {totals['added']:>7}")
    print(f"{'filler cells, not compared':<40} {old_filler:>7} {new_filler:>7}")
    print()
    print(f"{'master kind':<20}" + "".join(f" {column:>9}" for column in columns))
    for kind in sorted(counts):
        print(f"{kind:<20}" + "".join(f" {counts[kind][column]:>9}" for column in columns))
    print(f"{'total':<20}" + "".join(f" {totals[column]:>9}" for column in columns))
    if resized:
        print()
        print("resized cells, 1.0 and 1.1 master")
        for name, master, other in sorted(resized):
            print(f"  {name} {master} {other}")

    if totals["kept"] + totals["resized"] + totals["removed"] != len(old) or \
            totals["kept"] + totals["resized"] + totals["added"] != len(new):
        sys.exit("eco_cells: the counts do not add up to the cells of the two netlists")


if __name__ == "__main__":
    main()
