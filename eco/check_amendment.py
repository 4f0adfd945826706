#!/usr/bin/env python3
import argparse
import ast
import os
import pathlib
import re
import subprocess
import sys

# THE AMENDMENT
# Information column 13, circulant 1 (own block, row 0) shifts by 13 instead of 45.
COLUMN = 13
ROTATOR = 1
RELEASE_SHIFT = 45
AMENDED_SHIFT = 13

# The other tables that the input must tell apart from the amendment, as (column, rotator) -> shift.
OTHERS = [
    ("release 1.1's 45 in circulant 1", {}),
    ("51 in circulant 1", {(COLUMN, 1): 51}),
    ("13 in circulant 0 of column 13", {(COLUMN, 0): 13}),
]

# The input: bit 0 of column 13, alone in one block. Every other bit of the column is then sent alone in a
# block of its own too, since each bit of the rotated column has a pin of its own in the netlist.
INPUT_BIT = 0

PARAMETER = re.compile(r"localparam\s+int\s+(\w+)\s*((?:\[\w+\]\s*)*)=\s*([^;]*);")
NUMBER = re.compile(r"\b\d+\b")


# PACKAGE
def read_package(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise SystemExit(f"AMENDMENT CHECK FAIL: cannot read {path}: {error}")
    values = {}
    for name, _, value in PARAMETER.findall(text):
        literal = value.replace("'{", "[").replace("}", "]")
        try:
            values[name] = ast.literal_eval(literal)
        except (SyntaxError, ValueError):
            raise SystemExit(f"AMENDMENT CHECK FAIL: {path}: cannot read the value of {name}")
    return text, values


def flatten(value, index=()):
    if isinstance(value, list):
        for position, item in enumerate(value):
            yield from flatten(item, index + (position,))
    else:
        yield index, value


def entry_name(name, index):
    return name + "".join(f"[{i}]" for i in index)


def check_package(release_text, release, patched_text, patched):
    good = True
    if NUMBER.sub("#", release_text) != NUMBER.sub("#", patched_text):
        print("package: the text around the numbers differs from release 1.1's")
        good = False
    if sorted(release) != sorted(patched):
        print(f"package: the parameters differ, {sorted(set(release) ^ set(patched))}")
        good = False

    changes = []
    for name in sorted(set(release) & set(patched)):
        before = dict(flatten(release[name]))
        after = dict(flatten(patched[name]))
        if before.keys() != after.keys():
            print(f"package: {name} changes its size")
            good = False
            continue
        for index in before:
            if before[index] != after[index]:
                changes.append((entry_name(name, index), before[index], after[index]))
    for entry, before, after in changes:
        print(f"package: {entry} changes {before} -> {after}")

    # Every number outside the parameters too.
    release_numbers = NUMBER.findall(release_text)
    patched_numbers = NUMBER.findall(patched_text)
    count = sum(a != b for a, b in zip(release_numbers, patched_numbers))
    if count != len(changes):
        print(f"package: {count} numbers differ in the text, {len(changes)} of them in the parameters")
        good = False

    amended = entry_name("INFO_SHIFT", (COLUMN, ROTATOR))
    stated = (amended, RELEASE_SHIFT, AMENDED_SHIFT)
    before = dict(flatten(release.get("INFO_SHIFT", []))).get((COLUMN, ROTATOR))
    after = dict(flatten(patched.get("INFO_SHIFT", []))).get((COLUMN, ROTATOR))
    if before != RELEASE_SHIFT:
        print(f"package: release 1.1 has {before} at {amended}, not {RELEASE_SHIFT}")
        good = False
    if after != AMENDED_SHIFT:
        print(f"package: {amended} is {after}, not {AMENDED_SHIFT}")
        good = False
    if changes != [stated]:
        print(f"package: the change must be {amended} {RELEASE_SHIFT} -> {AMENDED_SHIFT} and no other")
        good = False
    print(f"package: {'PASS' if good else 'FAIL'}")
    return good


# PARITY OF ONE BLOCK
# Only the own-block circulants (offset 0) of the column reach the parity of a one-block chain.
class Code:
    def __init__(self, tables):
        self.z = tables["Z"]
        self.rows = tables["ROWS"]
        self.lanes = tables["LANES"]
        self.columns = tables["INFO_COLUMNS"]
        self.parity_columns = tables["PARITY_COLUMNS"]
        self.own_shift = tables["PARITY_OWN_SHIFT"]
        self.middle_row = tables["PARITY_MIDDLE_ROW"]
        self.offset = tables["INFO_OFFSET"]
        self.row = tables["INFO_ROW"]
        self.shift = tables["INFO_SHIFT"]
        if self.parity_columns != self.rows:
            raise SystemExit("AMENDMENT CHECK FAIL: the closure needs as many parity columns as rows")

    def rotate(self, value, shift):
        """Bit i of the result is bit (i + shift) mod Z of value."""
        shift %= self.z
        mask = (1 << self.z) - 1
        return ((value >> shift) | (value << (self.z - shift))) & mask

    def rows_of(self, amendments, bit):
        rows = [0] * self.rows
        for rotator, offset in enumerate(self.offset[COLUMN]):
            if offset != 0:
                continue
            shift = amendments.get((COLUMN, rotator), self.shift[COLUMN][rotator])
            rows[self.row[COLUMN][rotator]] ^= self.rotate(1 << bit, shift)
        return rows

    def parity_of(self, rows):
        parity = [0] * self.parity_columns
        for value in rows:
            parity[0] ^= value
        parity[1] = rows[0] ^ self.rotate(parity[0], self.own_shift)
        for row in range(1, self.rows - 1):
            parity[row + 1] = rows[row] ^ parity[row]
            if row == self.middle_row:
                parity[row + 1] ^= parity[0]
        return parity

    def rows_from(self, parity):
        """The closure run backwards: the own-block rows that a parity answers."""
        rows = [0] * self.rows
        rows[0] = parity[1] ^ self.rotate(parity[0], self.own_shift)
        for row in range(1, self.rows - 1):
            rows[row] = parity[row + 1] ^ parity[row]
            if row == self.middle_row:
                rows[row] ^= parity[0]
        rows[self.rows - 1] = parity[0]
        for row in range(self.rows - 1):
            rows[self.rows - 1] ^= rows[row]
        return rows

    def word(self, amendments, bit):
        parity = self.parity_of(self.rows_of(amendments, bit))
        return sum(value << (column * self.z) for column, value in enumerate(parity))

    def unpack(self, word):
        mask = (1 << self.z) - 1
        return [(word >> (column * self.z)) & mask for column in range(self.parity_columns)]


AMENDMENT = {(COLUMN, ROTATOR): AMENDED_SHIFT}


def bits(value):
    return "{" + ", ".join(str(i) for i in range(value.bit_length()) if value >> i & 1) + "}"


def listing(rows):
    return ", ".join(f"{row} {bits(value)}" for row, value in enumerate(rows))


# words[b]: the parity of the block that held bit b of the column alone.
def judge(label, code, words):
    good = True
    expected_rows = code.rows_of(AMENDMENT, INPUT_BIT)
    word = words[INPUT_BIT]
    rows = code.rows_from(code.unpack(word))
    print(f"{label}: bit {INPUT_BIT} alone, own-block rows from the parity: {listing(rows)}")
    if word != code.word(AMENDMENT, INPUT_BIT):
        good = False
        for row, (seen, due) in enumerate(zip(rows, expected_rows)):
            if seen != due:
                print(f"{label}: row {row} takes bits {bits(seen)} of column {COLUMN}, {bits(due)} are due")
        for name, amendments in OTHERS:
            if word == code.word(amendments, INPUT_BIT):
                print(f"{label}: the parity is that of {name}")

    misses = [bit for bit in range(code.z) if words[bit] != code.word(AMENDMENT, bit)]
    print(f"{label}: {code.z - len(misses)} of {code.z} bits of column {COLUMN}, each alone, give the amended parity")
    if misses:
        good = False
        shown = ", ".join(str(bit) for bit in misses[:8]) + (", ..." if len(misses) > 8 else "")
        print(f"{label}: misses at bits {shown}")
    print(f"{label}: {'PASS' if good else 'FAIL'}")
    return good


# MODEL
MODEL_RUN = """
import ldpc_model
for bit in range({z}):
    columns = [0] * {columns}
    columns[{column}] = 1 << bit
    print("MODEL PARITY %d %x" % (bit, ldpc_model.packed_parity(ldpc_model.encode_chain([columns])[0])))
"""


def parities(text, pattern, count):
    """The parity words of bits 0 to count - 1, or None where a bit is missing or unknown."""
    found = re.findall(pattern, text, re.M)
    if [int(bit) for bit, _ in found] != list(range(count)):
        return None
    if not all(re.fullmatch(r"[0-9a-f]+", word) for _, word in found):
        return None
    return [int(word, 16) for _, word in found]


def run_model(folder, code, work):
    script = MODEL_RUN.format(z=code.z, columns=code.columns, column=COLUMN)
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    result = subprocess.run([sys.executable, "-c", script], cwd=folder, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = work / "model.log"
    log.write_text(result.stdout)
    words = parities(result.stdout, r"^MODEL PARITY (\d+) (\S+)$", code.z)
    if result.returncode != 0 or words is None:
        print(f"model: the model in {folder} gave no parity for every bit (exit {result.returncode}), see {log}")
        print("model: FAIL")
        return None
    return words


# NETLIST
def run_netlist(netlist, bench, simulator, code, work):
    if not os.path.isfile(netlist):
        print(f"netlist: no file {netlist}")
        print("netlist: FAIL")
        return None
    group, lane = divmod(COLUMN, code.lanes)
    command = simulator + ["eco_amendment_tb", bench, netlist, f"+beat={group}", f"+bit={lane * code.z}",
                           f"+count={code.z}"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = work / "netlist.log"
    log.write_text(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0 or "AMENDMENT BENCH DONE" not in result.stdout:
        failure = re.findall(r"^AMENDMENT BENCH FAIL.*$", result.stdout, re.M)
        print(f"netlist: the bench did not run to its end (exit {result.returncode}"
              f"{', ' + failure[0] if failure else ''}), see {log}")
        print("netlist: FAIL")
        return None
    words = parities(result.stdout, r"^AMENDMENT PARITY (\d+) (\S+)$", code.z)
    if words is None:
        print(f"netlist: a block's parity is missing or has unknown bits, see {log}")
        print("netlist: FAIL")
        return None
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-package", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--model", required=True, help="model folder of the patched tree")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- then the command, ending in its top option")
    args = parser.parse_args()
    simulator = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator
    if not simulator:
        raise SystemExit("AMENDMENT CHECK FAIL: no simulator command")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    release_text, release = read_package(args.release_package)
    patched_text, patched = read_package(args.package)
    code = Code(release)
    print(f"amendment: INFO_SHIFT[{COLUMN}][{ROTATOR}] {RELEASE_SHIFT} -> {AMENDED_SHIFT}, so one block with bit "
          f"{INPUT_BIT} of column {COLUMN} alone gives own-block rows {listing(code.rows_of(AMENDMENT, INPUT_BIT))}")

    # Every input must give the amendment a parity of its own.
    for bit in range(code.z):
        for name, amendments in OTHERS:
            if code.word(amendments, bit) == code.word(AMENDMENT, bit):
                raise SystemExit(f"AMENDMENT CHECK FAIL: bit {bit} alone cannot tell the amendment from {name}")

    failed = []
    if not check_package(release_text, release, patched_text, patched):
        failed.append("package")
    words = run_model(args.model, code, work)
    if words is None or not judge("model", code, words):
        failed.append("model")
    words = run_netlist(args.netlist, args.bench, simulator, code, work)
    if words is None or not judge("netlist", code, words):
        failed.append("netlist")

    if failed:
        print(f"AMENDMENT CHECK FAIL: {', '.join(failed)}")
        return 1
    print(f"AMENDMENT CHECK PASS: package, model and netlist {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
