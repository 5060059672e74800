#!/usr/bin/env python3
import argparse
import re
import sys

MACRO_PREFIX = "sky130_sram_"
CELL_PREFIX = "sky130_"

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0",
    "supply1", "assign", "parameter", "localparam", "defparam", "genvar",
    "integer",
}


class ParseError(Exception):
    pass


# VERILOG
TOKEN = re.compile(r"""
    \\\S+                      # escaped identifier
  | [A-Za-z_][A-Za-z0-9_$]*    # identifier
  | \d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+
  | '[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+
  | \d[\d_]*
  | "(?:[^"\\]|\\.)*"
  | \S
""", re.VERBOSE)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.DOTALL)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.MULTILINE)


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
            if token == "endmodule":
                yield current
                current = []
    if any(token.strip() for token in current):
        raise ParseError("text after the last statement")


def identifier(token):
    return re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token) is not None


def skip_group(tokens, index):
    """Index just past the parenthesis group that opens at tokens[index]."""
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position] == "(":
            depth += 1
        elif tokens[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ParseError("unbalanced parentheses")


def verilog_instances(text):
    tokens = TOKEN.findall(strip_comments(text))
    instances = []
    inside = False
    for statement in statements(tokens):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            inside = True
            continue
        if head == "endmodule":
            inside = False
            continue
        if not inside:
            raise ParseError(f"statement starting with '{head}' outside a module")
        if head in KEYWORDS:
            continue
        if not identifier(head):
            raise ParseError(f"statement starting with '{head}'")
        position = 1
        if position < len(statement) and statement[position] == "#":
            position = skip_group(statement, position + 1)
        while True:
            if position >= len(statement) or not identifier(statement[position]):
                raise ParseError(f"instance of {head} without a name")
            name = statement[position]
            position += 1
            while position < len(statement) and statement[position] == "[":
                position = statement.index("]", position) + 1
            if position >= len(statement) or statement[position] != "(":
                raise ParseError(f"instance {name} of {head} without connections")
            position = skip_group(statement, position)
            instances.append((name, head))
            if position == len(statement):
                break
            if statement[position] != ",":
                raise ParseError(f"unexpected '{statement[position]}' after instance {name}")
            position += 1
    return instances


# DEF
def def_instances(text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text,
                      flags=re.DOTALL | re.MULTILINE)
    if not match:
        raise ParseError("no COMPONENTS section")
    declared = int(match.group(1))
    instances = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"component entry '{' '.join(words[:4])}'")
        instances.append((words[1], words[2]))
    if len(instances) != declared:
        raise ParseError(f"COMPONENTS declares {declared} but lists {len(instances)}")
    return instances


def read_instances(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    if path.endswith(".def") or re.search(r"^\s*DESIGN\s+\S+\s*;", text, flags=re.MULTILINE):
        return def_instances(text)
    return verilog_instances(text)


def main():
    parser = argparse.ArgumentParser(description="Fail on any standard-cell instance outside the approved list.")
    parser.add_argument("approved", help="approved cell list, one cell a line")
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF files")
    arguments = parser.parse_args()

    try:
        with open(arguments.approved, encoding="utf-8") as handle:
            approved = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        print(f"FAIL {arguments.approved}: {error.strerror}")
        return 1
    if not approved:
        print(f"FAIL {arguments.approved}: empty list")
        return 1

    failed = False
    for path in arguments.files:
        try:
            instances = read_instances(path)
        except OSError as error:
            print(f"FAIL {path}: {error.strerror}")
            failed = True
            continue
        except (ParseError, UnicodeDecodeError) as error:
            print(f"FAIL {path}: cannot parse, {error}")
            failed = True
            continue
        if not instances:
            print(f"FAIL {path}: no instance")
            failed = True
            continue

        # Macros pass. Every other cell of the kit must be on the list, so
        # cells of another library (hdll, ef) fail as well.
        offending = [(name, cell) for name, cell in instances
                     if cell.startswith(CELL_PREFIX)
                     and not cell.startswith(MACRO_PREFIX)
                     and cell not in approved]
        cells = sum(1 for _, cell in instances if cell.startswith(CELL_PREFIX))
        for name, cell in offending:
            print(f"{path}: {name} {cell}")
        if offending:
            print(f"FAIL {path}: {len(offending)} of {cells} cell instances not approved")
            failed = True
        else:
            print(f"PASS {path}: {cells} cell instances, all approved")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
