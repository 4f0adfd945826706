#!/usr/bin/env python3
"""Write two-state behavioural models of the kit cells that netlists use, from their Liberty functions."""

import argparse
import gzip
import re
import sys

CELL_NAME = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+\S", re.MULTILINE)
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.DOTALL)


# LIBERTY READING
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt").read()
    return open(path).read()


def cell_blocks(text, wanted):
    """Yield (name, block text) of the wanted cells in one library."""
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield name, text[match.end():position - 1]


def parse_group(tokens, index):
    """Parse statements until the closing brace; returns (items, next index)."""
    items = []
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            value = tokens[index + 1]
            items.append(("attr", name, value.strip('"')))
            index += 2
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif tokens[index] == "(":
            args = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                body, index = parse_group(tokens, index + 1)
                items.append(("group", name, args, body))
                index += 1
            else:
                items.append(("complex", name, args))
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise ValueError(f"unexpected token {tokens[index]!r} after {name!r}")
    return items, index


def parse_cell(block):
    tokens = [token for token in TOKEN.findall(block)
              if token.strip() and token != "\\\n" and not token.startswith(("/*", "//"))]
    items, _ = parse_group(tokens, 0)
    return items


def attributes(body):
    return {item[1]: item[2] for item in body if item[0] == "attr"}


# FUNCTIONS
def to_verilog(function):
    """Liberty Boolean expression to a Verilog expression."""
    text = function.replace("&", "*").replace("|", "+")
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"~{primary()}"
        elif token == "(":
            value = f"({expression()})"
            if take() != ")":
                raise ValueError(f"unbalanced function {function!r}")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"unexpected {token!r} in {function!r}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def expression():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    result = expression()
    if position != len(tokens):
        raise ValueError(f"trailing text in {function!r}")
    return result


def edge_of(expression):
    """Sensitivity of an asynchronous control: '!PIN' is active low, 'PIN' active high."""
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", expression)
    if not match:
        raise ValueError(f"asynchronous control {expression!r} is not a single pin")
    return ("negedge" if match.group(1) else "posedge"), match.group(2)


# MODEL WRITING
def model(name, items):
    pins = [item for item in items if item[0] == "group" and item[1] == "pin"]
    inputs, outputs, lines = [], [], []
    for _, _, args, body in pins:
        direction = attributes(body).get("direction")
        if direction == "input":
            inputs.append(args[0])
        elif direction == "output":
            outputs.append((args[0], attributes(body).get("function")))
        elif direction != "internal":
            raise ValueError(f"{name}: pin {args[0]} has direction {direction}")

    storage = [item for item in items if item[0] == "group" and item[1] in ("ff", "latch", "statetable", "ff_bank")]
    if storage and storage[0][1] != "ff":
        raise ValueError(f"{name}: {storage[0][1]} cells need a hand-written model")
    if storage:
        _, _, variables, body = storage[0]
        state, state_n = variables
        ff = attributes(body)
        lines.append(f"  logic {state};")
        controls = []
        for key, value in (("clear", 0), ("preset", 1)):
            if key in ff:
                edge, pin = edge_of(ff[key])
                controls.append((key, edge, pin, value))
        events = ["posedge " + edge_of(ff["clocked_on"])[1]] + [f"{edge} {pin}" for _, edge, pin, _ in controls]
        if edge_of(ff["clocked_on"])[0] != "posedge":
            raise ValueError(f"{name}: only rising-edge flops are generated")
        lines.append(f"  always @({' or '.join(events)})")
        keyword = "if"
        if len(controls) == 2:
            both = ff.get("clear_preset_var1", "L")
            value = {"L": "1'b0", "H": "1'b1"}.get(both)
            if value is None:
                raise ValueError(f"{name}: clear_preset_var1 {both} is not modelled")
            lines.append(f"    if ({to_verilog(ff['clear'])} && {to_verilog(ff['preset'])})")
            lines.append(f"      {state} <= {value};")
            keyword = "else if"
        for key, _, _, value in controls:
            lines.append(f"    {keyword} ({to_verilog(ff[key])})")
            lines.append(f"      {state} <= 1'b{value};")
            keyword = "else if"
        if controls:
            lines.append("    else")
        lines.append(f"{'      ' if controls else '    '}{state} <= {to_verilog(ff['next_state'])};")
        if any(state_n in re.findall(r"\w+", function or "") for _, function in outputs):
            lines.insert(1, f"  logic {state_n};")
            lines.append(f"  assign {state_n} = ~{state};")

    for pin, function in outputs:
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")

    ports = ",\n".join([f"  input  logic {pin}" for pin in inputs] + [f"  output logic {pin}" for pin, _ in outputs])
    return f"module {name} (\n{ports}\n);\n\n" + "\n".join(lines) + "\n\nendmodule\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, searched in order")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--hand", nargs="*", default=[], help="files with hand-written models, which win")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    used = set()
    for netlist in arguments.netlist:
        used.update(CELL_NAME.findall(open(netlist).read()))
    hand = set()
    for path in arguments.hand:
        hand.update(MODULE_NAME.findall(open(path).read()))
    wanted = used - hand

    models = {}
    for library in arguments.lib:
        if not wanted - set(models):
            break
        for name, block in cell_blocks(open_text(library), wanted - set(models)):
            models[name] = model(name, parse_cell(block))

    missing = sorted(wanted - set(models))
    if missing:
        sys.exit(f"cell_models: no Liberty function for {' '.join(missing)}")
    with open(arguments.output, "w") as output:
        output.write(f"// Generated by checks/scan_shift/cell_models.py from {len(arguments.lib)} Liberty files.\n")
        output.write("\n")
        for name in sorted(models):
            output.write(models[name] + "\n")
    print(f"cell_models: {len(models)} cells generated, {len(used & hand)} hand-written")


if __name__ == "__main__":
    main()
