#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gemm_model.py : reference model and case writer for gemm_engine
# ---------------------------------------------------------------------------

import argparse
import os
import random
import sys

K_ROWS = 16
OUTPUTS = 32
RANKS = 4
SLOTS = 32
ROW_PAIRS = 8
UP_WORDS = 8
MAX_TOKENS = 64

DEST_BASE = 0
DEST_SLICE = 1
DEST_UP = 2
DEST_NONE = 3

MASK32 = 0xFFFFFFFF

# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def requantize(value, shift):
    value = signed(value, 32)
    if shift == 0:
        quotient = value
    else:
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    return max(-128, min(127, quotient))


def byte_of(word, index):
    return signed(word >> (8 * index), 8)


# ---------------------------------------------------------------------------
# Beat packing
# ---------------------------------------------------------------------------


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def base_beat(rows):
    """rows[h][o] holds W[2s+h][o] for the row pair s of the beat."""
    values = [0] * 64
    for column in range(4):
        for half in range(2):
            for j in range(8):
                values[16 * column + 8 * half + j] = rows[half][8 * column + j]
    return pack_bytes(values)


def slice_beat(slice_weights):
    """slice_weights[k][r] holds D[s][k][r]."""
    return pack_bytes([slice_weights[k][r] for k in range(K_ROWS) for r in range(RANKS)])


def up_beat(word_weights):
    """word_weights[i][r] holds U[slot][4w+i][r]."""
    return pack_bytes([word_weights[i][r] for i in range(4) for r in range(RANKS)])


def result_beat(outputs):
    word = 0
    for index, value in enumerate(outputs):
        word |= (value & MASK32) << (32 * index)
    return word


# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------


class Engine:
    def __init__(self):
        self.base = [[[None] * OUTPUTS for _ in range(K_ROWS)] for _ in range(2)]
        self.slices = [[None] * SLOTS for _ in range(2)]
        self.up = [[None] * UP_WORDS for _ in range(SLOTS)]
        self.shift = [0] * SLOTS
        self.sets = []
        self.open_set = []
        self.pass_index = 0
        self.pass_tokens = 0
        self.pass_final = False
        self.pass_first = False
        self.job_open = False
        self.job_tokens = 0
        self.token_slot = [0] * MAX_TOKENS
        self.base_sum = [[0] * OUTPUTS for _ in range(MAX_TOKENS)]
        self.adapter_sum = [[0] * RANKS for _ in range(MAX_TOKENS)]
        self.passes_ended = 0
        self.tokens_register = 0
        self.len_mismatch = False
        self.bad_dest = False

    # Weight load
    def weight_beat(self, dest, user, data, last):
        """Takes one beat. Set n is written when pass n starts, because the
        engine holds set n+2 until pass n has left its bank."""
        if dest == DEST_UP:
            self.up[(user >> 3) & 31][user & 7] = [[byte_of(data, 4 * i + r) for r in range(RANKS)]
                                                   for i in range(4)]
        elif dest == DEST_NONE:
            self.bad_dest = True
        else:
            self.open_set.append((dest, user, data))
            if last:
                self.sets.append(self.open_set)
                self.open_set = []

    def write_set(self, index):
        bank = index % 2
        for dest, user, data in self.sets[index]:
            if dest == DEST_BASE:
                pair = user & 7
                for column in range(4):
                    for half in range(2):
                        for j in range(8):
                            value = byte_of(data, 16 * column + 8 * half + j)
                            self.base[bank][2 * pair + half][8 * column + j] = value
            else:
                slot = user & 31
                self.slices[bank][slot] = [[byte_of(data, 4 * k + r) for r in range(RANKS)]
                                           for k in range(K_ROWS)]

    # Activations
    def token(self, data, slot, last, final):
        if self.pass_tokens == 0:
            if len(self.sets) <= self.pass_index:
                raise ValueError("pass %d starts before its weight set" % self.pass_index)
            self.write_set(self.pass_index)
            self.pass_final = final
            self.pass_first = not self.job_open
            self.job_open = True
        bank = self.pass_index % 2
        rows = self.base[bank]
        slice_weights = self.slices[bank][slot]
        if slice_weights is None or any(value is None for row in rows for value in row):
            raise ValueError("pass %d reads weights that were never loaded" % self.pass_index)

        index = self.pass_tokens
        activations = [byte_of(data, k) for k in range(K_ROWS)]
        base = [sum(activations[k] * rows[k][o] for k in range(K_ROWS)) for o in range(OUTPUTS)]
        adapter = [sum(activations[k] * slice_weights[k][r] for k in range(K_ROWS))
                   for r in range(RANKS)]
        if self.pass_first:
            self.token_slot[index] = slot
            self.base_sum[index] = [value & MASK32 for value in base]
            self.adapter_sum[index] = [value & MASK32 for value in adapter]
        else:
            self.base_sum[index] = [(old + new) & MASK32
                                    for old, new in zip(self.base_sum[index], base)]
            self.adapter_sum[index] = [(old + new) & MASK32
                                       for old, new in zip(self.adapter_sum[index], adapter)]
        self.pass_tokens += 1

        if not (last or self.pass_tokens == MAX_TOKENS):
            return []
        return self.end_pass()

    def end_pass(self):
        count = self.pass_tokens
        self.passes_ended = (self.passes_ended + 1) & 0xFFFF
        if self.pass_first:
            self.job_tokens = count
            self.tokens_register = count
        elif count != self.job_tokens:
            self.len_mismatch = True
        self.pass_index += 1
        self.pass_tokens = 0
        if not self.pass_final:
            return []
        self.job_open = False
        return self.drain()

    def drain(self):
        beats = []
        for token in range(self.job_tokens):
            slot = self.token_slot[token]
            words = self.up[slot]
            if any(word is None for word in words):
                raise ValueError("slot %d has no up-projection" % slot)
            quantized = [requantize(value, self.shift[slot]) for value in self.adapter_sum[token]]
            outputs = []
            for o in range(OUTPUTS):
                weights = words[o // 4][o % 4]
                merge = sum(weights[r] * quantized[r] for r in range(RANKS))
                outputs.append((self.base_sum[token][o] + merge) & MASK32)
            for beat in range(4):
                beats.append((result_beat(outputs[8 * beat:8 * beat + 8]), beat == 3))
        return beats


# ---------------------------------------------------------------------------
# Case generation
# ---------------------------------------------------------------------------


def random_bytes(rng, count):
    return [rng.randint(-128, 127) for _ in range(count)]


class CaseWriter:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.engine = Engine()
        self.weights = []
        self.tokens = []
        self.results = []
        self.shift = [0] * SLOTS

    def beat(self, dest, user, data, last, gap=0):
        self.weights.append((dest, user, data, last, gap))
        self.engine.weight_beat(dest, user, data, last)

    def load_up(self, slot):
        for word in range(UP_WORDS):
            values = [random_bytes(self.rng, RANKS) for _ in range(4)]
            if word == 0:
                values[0] = [-128, 127, -128, 127]
            self.beat(DEST_UP, (slot << 3) | word, up_beat(values), False)

    def load_set(self, pairs, slots):
        beats = []
        for pair in pairs:
            rows = [random_bytes(self.rng, OUTPUTS) for _ in range(2)]
            beats.append((DEST_BASE, pair, base_beat(rows)))
        for slot in slots:
            weights = [random_bytes(self.rng, RANKS) for _ in range(K_ROWS)]
            beats.append((DEST_SLICE, slot, slice_beat(weights)))
        for index, (dest, user, data) in enumerate(beats):
            gap = self.rng.choice([0, 0, 0, 0, 1, 3])
            self.beat(dest, user, data, index == len(beats) - 1, gap)

    def run_pass(self, count, slots, final, last_flag=True):
        for index in range(count):
            data = pack_bytes(random_bytes(self.rng, K_ROWS))
            if index == 0:
                data = pack_bytes([127] * K_ROWS)
            last = last_flag and index == count - 1
            gap = self.rng.choice([0, 0, 0, 0, 0, 2])
            self.tokens.append((data, slots[index], last, final, gap))
            self.results.extend(self.engine.token(data, slots[index], last, final))

    def build(self):
        used = [0, 3, 7, 12, 19, 24, 30, 31]
        shifts = {0: 0, 3: 1, 7: 31, 12: 6, 19: 8, 24: 9, 30: 7, 31: 10}
        for slot, value in shifts.items():
            self.shift[slot] = value
            self.engine.shift[slot] = value
        for slot in used:
            self.load_up(slot)

        # Job of 5 tokens in 2 passes
        slots = [self.rng.choice(used) for _ in range(5)]
        self.load_set(range(ROW_PAIRS), used)
        self.load_set(range(ROW_PAIRS), used)
        self.run_pass(5, slots, False)
        self.run_pass(5, slots, True)

        # Job of 64 tokens in one pass, ended by the token count
        slots = [self.rng.choice(used) for _ in range(MAX_TOKENS)]
        self.load_set(range(ROW_PAIRS), used)
        self.run_pass(MAX_TOKENS, slots, True, last_flag=False)

        # Job of 17 tokens in 3 passes, the last set partial and its pass short
        slots = [self.rng.choice(used[:4]) for _ in range(17)]
        self.load_set(range(ROW_PAIRS), used)
        self.load_set(range(ROW_PAIRS), used)
        self.load_set([1, 2, 5, 6], used[:2])
        self.run_pass(17, slots, False)
        self.run_pass(17, slots, False)
        self.run_pass(12, slots, True)

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)

        def emit(name, lines):
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write("// %s : generated by model/gemm_model.py\n" % name)
                for line in lines:
                    handle.write(line + "\n")

        emit("model_shift.hex", ["%02x" % value for value in self.shift])

        lines = []
        for dest, user, data, last, gap in self.weights:
            control = 8 | (int(last) << 2) | dest
            lines.append("%01x%02x%01x%0128x" % (control, user, gap, data))
        lines.append("0" * 132)
        emit("model_weights.hex", lines)

        lines = []
        for data, slot, last, final, gap in self.tokens:
            control = 8 | (int(final) << 2) | (int(last) << 1)
            lines.append("%01x%01x%02x%032x" % (control, gap, slot, data))
        lines.append("0" * 36)
        emit("model_tokens.hex", lines)

        lines = ["%01x%064x" % (8 | int(last), data) for data, last in self.results]
        lines.append("0" * 65)
        emit("model_results.hex", lines)
        return len(self.weights), len(self.tokens), len(self.results)


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------


def self_test(path):
    passed = 0
    failed = 0
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            value, shift, expected = (int(field, 0) for field in text.split())
            seen = requantize(value, shift)
            if seen == expected:
                passed += 1
            else:
                failed += 1
                print("requantize(%d, %d) = %d, expected %d" % (value, shift, seen, expected))

    engine = Engine()
    beat = base_beat([[k for k in range(OUTPUTS)], [-k for k in range(OUTPUTS)]])
    engine.weight_beat(DEST_BASE, 3, beat, True)
    engine.write_set(0)
    if engine.base[0][6][17] == 17 and engine.base[0][7][9] == -9:
        passed += 1
    else:
        failed += 1
        print("base beat unpacks to the wrong rows")

    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="gemm_engine reference model")
    parser.add_argument("--write", metavar="FOLDER", help="write the bench's case files")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    status = True
    if arguments.selftest:
        status = self_test(os.path.join(root, "tests", "cases", "requant_cases.txt"))
    if arguments.write:
        writer = CaseWriter(arguments.seed)
        writer.build()
        counts = writer.write(arguments.write)
        print("wrote %d weight beats, %d tokens, %d result beats" % counts)
    if not (arguments.selftest or arguments.write):
        parser.print_help()
    return 0 if status else 1


if __name__ == "__main__":
    sys.exit(main())
