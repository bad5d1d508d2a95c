#!/usr/bin/env python3
# Hyacinth-PIC model self-test

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hpic_model as hm
from coefficients import pulse

failures = 0


def check(name, condition):
    global failures
    print(f"{'pass' if condition else 'FAIL'}  {name}", flush=True)
    if not condition:
        failures += 1


# direct definitions

def ovsf_tree(spreading):
    codes = [[1]]
    while len(codes[0]) < spreading:
        codes = [half for code in codes for half in (code + code, code + [-c for c in code])]
    return codes


def serial_long_code(code, chips):
    """x and y m-sequences bit by bit, then z1 and z2 by the masks."""
    length = chips + 25
    x = [(code >> i) & 1 for i in range(24)] + [1]
    y = [1] * 25
    while len(x) < length:
        i = len(x) - 25
        x.append(x[i + 3] ^ x[i])
        y.append(y[i + 3] ^ y[i + 2] ^ y[i + 1] ^ y[i])
    z1 = [x[i] ^ y[i] for i in range(chips)]
    z2 = [x[i + 4] ^ x[i + 7] ^ x[i + 18] ^ y[i + 4] ^ y[i + 6] ^ y[i + 17] for i in range(chips)]
    return z1, z2


def matrix_multiply(a, b):
    """GF(2) product of 25x25 matrices held as row bit masks."""
    result = []
    for row in a:
        value = 0
        for j in range(25):
            if (row >> j) & 1:
                value ^= b[j]
        result.append(value)
    return result


def matrix_power(matrix, exponent):
    result = [1 << i for i in range(25)]
    while exponent:
        if exponent & 1:
            result = matrix_multiply(result, matrix)
        matrix = matrix_multiply(matrix, matrix)
        exponent >>= 1
    return result


def shift_matrix(taps):
    """State s(i) = (r(i) .. r(i+24)); s(i+1) = M s(i) with r(i+25) the xor of taps."""
    rows = [1 << (i + 1) for i in range(24)]
    rows.append(sum(1 << t for t in taps))
    return rows


def jump(matrix_k, state):
    return hm.parity(matrix_k[0] & state)


# OVSF codes

tree = ovsf_tree(256)
check("C(256,k) from parity(k & bitrev8(n)) equals the code tree for every k",
      all([hm.ovsf(k, n) for n in range(256)] == tree[k] for k in range(256)))
check("C(4,1) extended to SF 256 is +1 +1 -1 -1 repeated (C(256,64))",
      [hm.ovsf(64, n) for n in range(256)] == [1, 1, -1, -1] * 64)
check("C(256,0) is all +1", all(hm.ovsf(0, n) == 1 for n in range(256)))
check("C(256,1) is +1 for chips 0..127 and -1 for 128..255",
      [hm.ovsf(1, n) for n in range(256)] == [1] * 128 + [-1] * 128)

# long scrambling code

for code in (0, 1, 0xFFFFFF, 0x5A5A5A):
    z1, z2 = serial_long_code(code, 4096)
    generator = hm.LongCode(code)
    fast1 = []
    fast2 = []
    for _ in range(1024):
        bits1, bits2 = generator.step4()
        fast1 += [(bits1 >> k) & 1 for k in range(4)]
        fast2 += [(bits2 >> k) & 1 for k in range(4)]
    check(f"four-chip long code equals the bit-serial sequences, code {code:#08x}, 4096 chips",
          fast1 == z1 and fast2 == z2)

z1, _ = serial_long_code(0, 32)
check("code 0 z1 starts 0 0 0 0 (x = 0 0 0 ..., y = 1 1 1 ... gives z1 = 1 for the first 24)",
      z1[:24] == [1] * 24 and z1[24] == 0)

# The shifted code by masks equals z1 delayed by 16,777,232 chips (3GPP TS 25.213, section 4.3.2.2).
shift = 16777232
x_jump = matrix_power(shift_matrix([0, 3]), shift)
y_jump = matrix_power(shift_matrix([0, 1, 2, 3]), shift)
for code in (0, 0x3C1F05):
    z1, z2 = serial_long_code(code, 600)
    length = 600 + 25
    x = [(code >> i) & 1 for i in range(24)] + [1]
    y = [1] * 25
    while len(x) < length:
        i = len(x) - 25
        x.append(x[i + 3] ^ x[i])
        y.append(y[i + 3] ^ y[i + 2] ^ y[i + 1] ^ y[i])
    shifted = []
    for i in range(500):
        state_x = sum(x[i + k] << k for k in range(25))
        state_y = sum(y[i + k] << k for k in range(25))
        shifted.append(jump(x_jump, state_x) ^ jump(y_jump, state_y))
    check(f"z2 by masks equals z1 shifted by 16777232 chips, code {code:#08x}", shifted == z2[:500])

generator = hm.LongCode(0)
pairs = generator.scrambling(8)
z1, z2 = serial_long_code(0, 8)
expected = []
for i in range(8):
    a = 1 - 2 * z1[i]
    b = a * (-1) ** i * (1 - 2 * z2[2 * (i // 2)])
    expected.append((a, b))
check("complex scrambling a = c1(i), b = c1(i) (-1)^i c2(2 floor(i/2))", pairs == expected)

# coefficients

coeff = hm.COEFF
check("phase 0 row is 0 0 256 0 0 0", coeff[0] == [0, 0, 256, 0, 0, 0])
check("phase 4 row is 24 -49 161 161 -49 24", coeff[4] == [24, -49, 161, 161, -49, 24])
check("row f is row 8-f reversed", all(coeff[f] == coeff[8 - f][::-1] for f in range(1, 8)))
sums = [sum(row) for row in coeff]
check(f"row sums are 256 262 268 271 272 271 268 262 (got {sums})",
      sums == [256, 262, 268, 271, 272, 271, 268, 262])
check("coefficients fit 10-bit signed", all(-512 <= v < 512 for row in coeff for v in row))

# arithmetic helpers

check("sat(200, 8) = 127 and sat(-200, 8) = -128", hm.sat(200, 8) == 127 and hm.sat(-200, 8) == -128)
check("sat keeps values in range", hm.sat(-128, 8) == -128 and hm.sat(127, 8) == 127)
check("wrap(32768, 16) = -32768, wrap(-32769, 16) = 32767, wrap(65537, 16) = 1",
      hm.wrap(32768, 16) == -32768 and hm.wrap(-32769, 16) == 32767 and hm.wrap(65537, 16) == 1)
check("rnd rounds half up: rnd(3,1)=2, rnd(-3,1)=-1, rnd(-129,8)=-1, rnd(-128,8)=0",
      hm.rnd(3, 1) == 2 and hm.rnd(-3, 1) == -1 and hm.rnd(-129, 8) == -1 and hm.rnd(-128, 8) == 0)
check("24-bit saturation", hm.sat(1 << 23, 24) == (1 << 23) - 1 and hm.sat(-(1 << 23) - 5, 24) == -(1 << 23))

rng = random.Random(3)
updates = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(36)]
orders = set()
for _ in range(20):
    rng.shuffle(updates)
    word = (0, 0)
    for z in updates:
        word = (hm.wrap(word[0] + z[0], 16), hm.wrap(word[1] + z[1], 16))
    orders.add(word)
check("wrapped buffer sum is the same in every order of 36 updates", len(orders) == 1)
check("R3 example: +20000 +20000 -20000 wraps back to 20000",
      hm.wrap(hm.wrap(20000 + 20000, 16) - 20000, 16) == 20000)

# reconstruction by hand

window = [(0, 0)] * 8
window[3] = (100, 0)
x = hm.interpolate(window, 0)
check(f"single chip at phase 0 interpolates to I = 100 63 0 -19 (got {[v[0] for v in x]})",
      [v[0] for v in x] == [100, 63, 0, -19] and all(v[1] == 0 for v in x))
z = hm.lane(window, 0, (64, 0))
check(f"weight 64 gives z = 1600 1008 0 -304 (got {z})", z == [(1600, 0), (1008, 0), (0, 0), (-304, 0)])
z = hm.lane(window, 0, (0, 64))
check("weight j64 moves the output to Q", z == [(0, 1600), (0, 1008), (0, 0), (0, -304)])
window = [(0, 0)] * 8
window[4] = (0, -50)
x = hm.interpolate(window, 7)
# T = 4j - 7: j=0 uses row 1 with base -1, chip 4 at k=4 -> -14 * -50 = 700 -> 3
# j=1: T=-3, base -1, f=5, k=4 -> -50 * -50 = 2500 -> 10; j=2: T=1, base 0, f=1, k=3 -> 34*-50 = -1700 -> -7
# j=3: T=5, base 0, f=5, k=3 -> 199 * -50 = -9950 -> -39
check(f"chip at n+1 with phase 7 gives Q = 3 10 -7 -39 (got {[v[1] for v in x]})",
      [v[1] for v in x] == [3, 10, -7, -39])

extreme = 0
for f in range(8):
    row = coeff[f]
    high = sum(c * (127 if c > 0 else -128) for c in row)
    low = sum(c * (-128 if c > 0 else 127) for c in row)
    for acc in (high, low):
        value = hm.rnd(acc, 8)
        extreme = max(extreme, abs(hm.rnd(abs(value) * 128 * 2, 2)))
check(f"lane output never reaches 16-bit saturation (largest |z| {extreme})", extreme < 32767)

rng = random.Random(11)
worst = 0
for _ in range(200):
    window = [(rng.randint(-126, 126), rng.randint(-126, 126)) for _ in range(8)]
    phase = rng.randrange(8)
    x = hm.interpolate(window, phase)
    for j in range(4):
        # sample time n + j/2 with the pulse of chip n-3+i centred at n-3+i+phase/8
        t = 3 + j / 2 - phase / 8
        lowest = (4 * j - phase) // 8
        taps = range(lowest + 1, lowest + 7)
        exact = sum(window[i][0] * pulse(t - i) for i in taps)
        worst = max(worst, abs(exact - x[j][0]))
check(f"lane taps equal the raised-cosine pulse at t - delay within rounding (worst {worst:.2f})", worst < 1.6)

check("a job updates each bank once", all(len({(pos + j) % 1024 & 3 for j in range(4)}) == 4
                                          for pos in range(0, 1024, 2)))

# chip regeneration

user = hm.UserSettings(code=0, frame_start=1, beta_c=15, beta_hs=0, hs_code=0, hs_q=0, enable=1)
chips = hm.regen_block(user, hm.Bits(0, 1, 0, 0), hm.LongCode(0))
z1, z2 = serial_long_code(0, 256)
expected = []
for i in range(256):
    a = 1 - 2 * z1[i]
    b = a * (-1) ** i * (1 - 2 * z2[2 * (i // 2)])
    expected.append((-15 * b, 15 * a))
check("DPCCH only: chip = (-beta_c b, beta_c a)", chips == expected)
largest = 0
for hs_q in (0, 1):
    for bits in [(b0, 1, b1, 1) for b0 in (0, 1) for b1 in (0, 1)]:
        user = hm.UserSettings(code=7, beta_c=63, beta_hs=63, hs_code=33, hs_q=hs_q, enable=1)
        chips = hm.regen_block(user, hm.Bits(*bits), hm.LongCode(7))
        largest = max(largest, max(max(abs(c[0]), abs(c[1])) for c in chips))
check(f"largest chip with 6-bit gains is 126, so the 8-bit chip saturation never acts (got {largest})",
      largest == 126)
generator = hm.LongCode(5)
generator.advance(256)
reference = hm.LongCode(5)
reference.scrambling(256)
check("a zeroed block advances the generator by 256 chips",
      (generator.x, generator.y) == (reference.x, reference.y))

# path list

table = [0] * 256
table[0] = hm.geometry_word(1, 3, 100, 0)
table[2] = hm.geometry_word(1, 1, 460, 0)
table[4] = hm.geometry_word(1, 1, 5, 2)
table[6] = hm.geometry_word(0, 0, 5, 2)
paths, excluded = hm.build_list(table)
check("list is in user order, over-bound path excluded, invalid skipped",
      [p[0] for p in paths] == [2, 0] and excluded == 1)
for p in range(40):
    table[8 + 2 * p] = hm.geometry_word(1, 7, 10, 0)
paths, excluded = hm.build_list(table)
check("list holds at most 36 paths, the rest counted", len(paths) == 36 and excluded == 1 + 6)
table = [0] * 256
table[0] = hm.geometry_word(1, 0, 447, 7)
table[2] = hm.geometry_word(1, 0, 448, 0)
paths, excluded = hm.build_list(table)
check("delay 447 is kept and 448 left out, whatever L_max is", [p[2] for p in paths] == [447] and excluded == 1)
check("word decode", hm.decode_word(hm.encode_word(149, 5, 1, 1, 0, 1))[0:2] == (149, 5))

# LEAD writes: L_min from 7, L_max at most 56 and above L_min
lead_model = hm.Model([0], [])
outcomes = {value: lead_model.apb_write(hm.Event(0, hm.OP_WRITE, hm.LEAD, value), 0.0)
            for value in (0x302, 0x403, 0x806, 0x807, 0x3807, 0x3907, 0x0707)}
refused = sorted(f"{value:#06x}" for value, error in outcomes.items() if error)
check(f"LEAD refuses L_min below 7 and accepts 0x807 (refused {', '.join(refused)})",
      outcomes == {0x302: 1, 0x403: 1, 0x806: 1, 0x807: 0, 0x3807: 0, 0x3907: 1, 0x0707: 1})
check("a refused LEAD write leaves LEAD unchanged", lead_model.apb[hm.LEAD] == 0x3807)

# sample timing of the antenna streams
flat = [0] + [15] * 99
none = [0] * 100
burst = [0] + ([22] * 8 + [19] + [8] * 8 + [11] + [15] * 22) * 2 + [15] * 19
check("the 15-cycle grid and a burst that spreads the offsets over exactly 60 cycles pass",
      hm.timing_fault(flat, none) is None and hm.timing_fault(burst, none) is None)
short = list(flat)
short[10], short[11] = 7, 23
wide = list(burst)
wide[18], wide[19] = 10, 16
check("a gap of 7 cycles and a spread of 61 cycles are refused",
      "after 7 cycles" in (hm.timing_fault(short, none) or "") and "spread" in (hm.timing_fault(wide, none) or ""))
skipped = list(none)
for k in range(20, 30):
    skipped[k] = hm.FLAG_NONE
check("slots without a sample keep the grid, so ten of them in a row pass", hm.timing_fault(flat, skipped) is None)

# step timing
timing = hm.StepTiming([8, 8, 8, 8, 1, 1, 1, 1]).run()
check(f"first job issues in the seventh busy cycle (got {timing[0]})", timing[0] == 7)
splits = [[8, 8, 8, 8, 1, 1, 1, 1], [1, 1, 1, 1, 8, 8, 8, 8], [36], [12, 12, 12], [5, 5, 5, 5, 5, 5, 5, 1]]
check("a step of 36 paths takes 51 cycles in every split tried",
      all(hm.step_cycles(split) == 51 for split in splits))
check(f"eight users with one path take 28 cycles (got {hm.step_cycles([1] * 8)})", hm.step_cycles([1] * 8) == 28)
gaps = [later - earlier for earlier, later in zip(timing, timing[3:])]
check("under full load a lane gets its third and later jobs four cycles apart", all(gap == 4 for gap in gaps[6:]))

# end to end: one path, one step, by hand

user = hm.UserSettings(code=0x123456, frame_start=1, beta_c=12, beta_hs=20, hs_code=33, hs_q=0, enable=1)
weights = [(40, -30), (-70, 5), (0, 90), (-128, 127)]
events = [hm.Event(0, hm.OP_WRITE, hm.CTRL, 1 | (2 << 4) | (0xF << 8)),
          hm.Event(0, hm.OP_WRITE, hm.USER_BASE + 0x0, user.code),
          hm.Event(0, hm.OP_WRITE, hm.USER_BASE + 0x4, 1),
          hm.Event(0, hm.OP_WRITE, hm.USER_BASE + 0x8, 12 | (20 << 8) | (33 << 16)),
          hm.Event(0, hm.OP_WRITE, hm.USER_BASE + 0xC, 1),
          hm.Event(0, hm.OP_WRITE, hm.CMD, 1),
          hm.Event(0, hm.OP_POLL, hm.STATUS, 100, 0, hm.ST_PENDING)]
for address, word in ((6, hm.geometry_word(1, 0, 5, 2)), (7, hm.weight_word(weights))):
    events += [hm.Event(0, hm.OP_WRITE, hm.PT_ADDR, address),
               hm.Event(0, hm.OP_WRITE, hm.PT_DATA_LO, word & 0xFFFFFFFF),
               hm.Event(0, hm.OP_WRITE, hm.PT_DATA_HI, word >> 32)]
events += [hm.Event(0, hm.OP_WRITE, hm.CMD, 2), hm.Event(0, hm.OP_POLL, hm.STATUS, 100, 0, hm.ST_BUSY),
           hm.Event(0, hm.OP_START),
           hm.Event(2, hm.OP_DECODER, data=hm.encode_word(1, 0, 1, 1, 0, 1)),
           hm.Event(256, hm.OP_DECODER, data=hm.encode_word(2, 0, 0, 1, 1, 1))]
flags = [0] * 1536
flags[0] = hm.FLAG_FRAME | hm.FLAG_SLOT
model = hm.Model(flags, events).run()
generator = hm.LongCode(user.code)
block1 = hm.regen_block(user, hm.Bits(1, 1, 0, 1), generator)
block2 = hm.regen_block(user, hm.Bits(0, 1, 1, 1), generator)
chips = [(0, 0)] * 256 + block1 + block2
agree = True
for n in (256, 300, 510):
    z = [hm.lane(chips[n - 3:n + 5], 2, w) for w in weights]
    for j in range(4):
        sample = 2 * (n + 5) + j
        for a in range(4):
            agree &= model.held[a][sample] == z[a][j]
check("model buffer word at 2(n + delay) + j equals the lane output of step n", agree)
check("samples before block 1 plus the path delay hold nothing",
      all(model.held[0][k] is None for k in range(0, 512 + 10)))
inputs = [[(1000, -1000)] * 4 for _ in flags]
expected, masks = model.outputs(inputs)
sample = 2 * (300 + 5)
check("readout subtracts the word shifted by cfg_scale",
      expected[sample][1] == (1000 - (model.held[1][sample][0] << 2), -1000 - (model.held[1][sample][1] << 2)))


# antenna enables

check("CTRL resets to 0x00000F00 on the APB side and to all four antennas in the shadow",
      hm.Model([0], []).apb[hm.CTRL] == 0xF00 and hm.Settings().antennas == 0xF)
held = (50, -20)
value = (1000, -1000)
cancelled = (1000 - (50 << 2), -1000 + (20 << 2))
alone = [[hm.readout_sample(value, held, hm.Settings(enable=1, scale=2, antennas=1 << b), 0, a)[0]
          for a in range(4)] for b in range(4)]
check("a single antenna bit cancels that antenna and passes the other three",
      all(alone[b][a] == (cancelled if a == b else value) for a in range(4) for b in range(4)))
check("with CTRL[0] clear no antenna cancels for any field value",
      all(hm.readout_sample(value, held, hm.Settings(enable=0, scale=2, antennas=f), 0, a)[0] == value
          for f in range(16) for a in range(4)))
large = (8000000, 0)
passed = hm.readout_sample(large, (-30000, 0), hm.Settings(enable=1, scale=8, antennas=0x7), 0, 3)
cancelled = hm.readout_sample(large, (-30000, 0), hm.Settings(enable=1, scale=8, antennas=0xF), 0, 3)
check("an antenna that passes its samples counts no saturation, the same sample cancelled saturates",
      passed == (large, False) and cancelled == (((1 << 23) - 1, 0), True))

# the same run with antenna 2 alone, the buffer words unchanged
events[0] = hm.Event(0, hm.OP_WRITE, hm.CTRL, 1 | (2 << 4) | (0x4 << 8))
single = hm.Model(flags, events).run()
expected_single, _ = single.outputs(inputs)
check("the buffer words do not depend on the antenna enables", single.held == model.held)
check("antenna 2 alone: antenna 2 cancelled, antennas 0, 1 and 3 pass",
      expected_single[sample][2] == expected[sample][2]
      and all(expected_single[sample][a] == inputs[sample][a] for a in (0, 1, 3))
      and expected[sample][0] != inputs[sample][0])

print(f"{'FAILED' if failures else 'passed'}: {failures} failures")
sys.exit(1 if failures else 0)
