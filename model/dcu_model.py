import sys
from typing import NamedTuple

# FORMATS

SETS = 64
ROWS = 4
SLOTS = 7
COEFFICIENT_BITS = 18
SHAPING_ENTRIES = 256
SETTLING_ENTRIES = 256
HEIGHT_OFFSET = 128
QUEUE_ADDRESS_BITS = 9
MARKER_LIST_DEPTH = 4
IDENTIFICATION = 0x44435531

POSITION_FRACTION = 17
GAIN_FRACTION = 14
SHAPING_FRACTION = 7

# REGISTER MAP
IDENTIFICATION_ADDRESS = 0x000
STATUS_ADDRESS = 0x001
DELIVERED_ADDRESS = 0x002
WIDTH_TABLE_ADDRESS = 0x100
SETTLING_TABLE_ADDRESS = 0x200
COEFFICIENT_ADDRESS = 0x800


def mask(bits):
    return (1 << bits) - 1


def signed(value, bits):
    value &= mask(bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def rnd(value, k):
    # Python's shift is a floor, which gives ties toward plus infinity.
    return (value + (1 << (k - 1))) >> k


def sat_signed(value, bits):
    return max(-(1 << (bits - 1)), min(value, (1 << (bits - 1)) - 1))


def sat_unsigned(value, bits):
    return max(0, min(value, mask(bits)))


def check_width(name, value, bits):
    assert fits_signed(value, bits), f"{name} = {value} exceeds s{bits}"


# SHOT RECORD

class Shot(NamedTuple):
    main_x: int
    main_y: int
    sub_x: int
    sub_y: int
    width: int
    height: int


def pack_record(shot):
    assert fits_signed(shot.main_x, 18) and fits_signed(shot.main_y, 18)
    assert fits_signed(shot.sub_x, 12) and fits_signed(shot.sub_y, 12)
    assert fits_unsigned(shot.width, 10) and fits_unsigned(shot.height, 10)
    return ((shot.main_x & mask(18)) << 62
            | (shot.main_y & mask(18)) << 44
            | (shot.sub_x & mask(12)) << 32
            | (shot.sub_y & mask(12)) << 20
            | shot.width << 10
            | shot.height)


def unpack_record(record):
    return Shot(main_x=signed(record >> 62, 18),
                main_y=signed(record >> 44, 18),
                sub_x=signed(record >> 32, 12),
                sub_y=signed(record >> 20, 12),
                width=(record >> 10) & mask(10),
                height=record & mask(10))


# RESULT

class Result(NamedTuple):
    main_x: int
    main_y: int
    sub_x: int
    sub_y: int
    width: int
    height: int
    settle: int


def pack_dac(result):
    assert fits_signed(result.main_x, 20) and fits_signed(result.main_y, 20)
    assert fits_signed(result.sub_x, 14) and fits_signed(result.sub_y, 14)
    assert fits_unsigned(result.width, 12) and fits_unsigned(result.height, 12)
    assert fits_unsigned(result.settle, 16)
    return ((result.main_x & mask(20)) << 88
            | (result.main_y & mask(20)) << 68
            | (result.sub_x & mask(14)) << 54
            | (result.sub_y & mask(14)) << 40
            | result.width << 28
            | result.height << 16
            | result.settle)


def unpack_dac(word):
    return Result(main_x=signed(word >> 88, 20),
                  main_y=signed(word >> 68, 20),
                  sub_x=signed(word >> 54, 14),
                  sub_y=signed(word >> 40, 14),
                  width=(word >> 28) & mask(12),
                  height=(word >> 16) & mask(12),
                  settle=word & mask(16))


# COEFFICIENT SET

class AxisCoefficients(NamedTuple):
    c00: int
    c01: int
    c02: int
    c03: int
    c10: int
    c11: int
    c12: int
    c20: int
    c21: int
    c30: int


class SubfieldCoefficients(NamedTuple):
    gxx: int
    gxy: int
    gyx: int
    gyy: int
    ox: int
    oy: int


def reserved_slot(row, slot):
    return slot == 7 or (slot == 6 and row >= 2)


def empty_set():
    return [[0] * SLOTS for row in range(ROWS)]


def axis_coefficients(set_coefficients, axis):
    c02, c03, c11, c12, c20, c21, c30 = set_coefficients[axis]
    c01, c10, c00 = set_coefficients[3][3 * axis:3 * axis + 3]
    return AxisCoefficients(c00=c00, c01=c01, c02=c02, c03=c03, c10=c10,
                            c11=c11, c12=c12, c20=c20, c21=c21, c30=c30)


def subfield_coefficients(set_coefficients):
    return SubfieldCoefficients(*set_coefficients[2][:6])


def set_from_named(x_axis, y_axis, subfield):
    rows = empty_set()
    for axis, coefficients in ((0, x_axis), (1, y_axis)):
        rows[axis] = [coefficients.c02, coefficients.c03, coefficients.c11,
                      coefficients.c12, coefficients.c20, coefficients.c21,
                      coefficients.c30]
        rows[3][3 * axis:3 * axis + 3] = [coefficients.c01, coefficients.c10,
                                          coefficients.c00]
    rows[2][:6] = list(subfield)
    return rows


def row_word(row_coefficients):
    word = 0
    for slot, value in enumerate(row_coefficients):
        word |= (value & mask(COEFFICIENT_BITS)) << (COEFFICIENT_BITS * slot)
    return word


def macro_words(row_coefficients):
    word = row_word(row_coefficients)
    return word & mask(64), word >> 64


# MAIN FIELD

class AxisTerms(NamedTuple):
    a: int
    b: int
    c: int
    a2: int
    b2: int
    p: int
    out: int


def evaluate_axis(x, y, commanded, coefficients):
    k = coefficients
    one = 1 << POSITION_FRACTION

    # level 1
    a = rnd(k.c02 * one + y * k.c03, 17)
    b = rnd(k.c11 * one + y * k.c12, 17)
    c = rnd(k.c20 * one + y * k.c21 + x * k.c30, 17)
    check_width("a", a, 19)
    check_width("b", b, 19)
    check_width("c", c, 20)

    # level 2
    a2 = rnd(k.c01 * one + y * a, 17)
    b2 = rnd(k.c10 * one + y * b + x * c, 17)
    check_width("a2", a2, 20)
    check_width("b2", b2, 21)

    # level 3
    p = rnd(k.c00 * one + y * a2 + x * b2, 19)
    check_width("p", p, 20)
    out = sat_signed(4 * commanded + p, 20)
    return AxisTerms(a=a, b=b, c=c, a2=a2, b2=b2, p=p, out=out)


# SUBFIELD

def correct_subfield(sub_x, sub_y, coefficients):
    k = coefficients
    x = rnd(k.gxx * sub_x + k.gxy * sub_y + k.ox * (1 << GAIN_FRACTION), 14)
    y = rnd(k.gyx * sub_x + k.gyy * sub_y + k.oy * (1 << GAIN_FRACTION), 14)
    return sat_signed(x, 14), sat_signed(y, 14)


# SHAPING

def shape(value, shaping_table, offset):
    word = shaping_table[offset + (value >> 3)]
    base = word & mask(16)
    slope = signed(word >> 16, 16)
    return sat_unsigned(rnd(base * 8 + slope * (value & 7), SHAPING_FRACTION), 12)


# SETTLING

def settling_step(x, y, previous_position):
    step = max(abs(x - previous_position[0]), abs(y - previous_position[1]))
    assert fits_unsigned(step, 18)
    return step


def settling_bin(step):
    assert fits_unsigned(step, 18)
    if step < 64:
        return step
    e = step.bit_length() - 1
    return 64 + 16 * (e - 6) + ((step >> (e - 4)) & 15)


# SHOT

class Tables:
    def __init__(self, shaping=None, settling=None):
        self.shaping = list(shaping) if shaping else [0] * SHAPING_ENTRIES
        self.settling = list(settling) if settling else [0] * SETTLING_ENTRIES


def correct_shot_result(record, set_coefficients, tables, previous_position):
    shot = unpack_record(record)
    for row in range(ROWS):
        for slot in range(SLOTS):
            assert fits_signed(set_coefficients[row][slot], COEFFICIENT_BITS)

    x_axis = evaluate_axis(shot.main_x, shot.main_y, shot.main_x,
                           axis_coefficients(set_coefficients, 0))
    y_axis = evaluate_axis(shot.main_x, shot.main_y, shot.main_y,
                           axis_coefficients(set_coefficients, 1))
    sub_x, sub_y = correct_subfield(shot.sub_x, shot.sub_y,
                                    subfield_coefficients(set_coefficients))
    width = shape(shot.width, tables.shaping, 0)
    height = shape(shot.height, tables.shaping, HEIGHT_OFFSET)
    step = settling_step(shot.main_x, shot.main_y, previous_position)
    settle = tables.settling[settling_bin(step)] & mask(16)

    return Result(main_x=x_axis.out, main_y=y_axis.out, sub_x=sub_x,
                  sub_y=sub_y, width=width, height=height, settle=settle)


def correct_shot(record, set_coefficients, tables, previous_position):
    return pack_dac(correct_shot_result(record, set_coefficients, tables,
                                        previous_position))


# STREAM

class MarkerEntry(NamedTuple):
    address: int
    set: int


class DcuModel:
    def __init__(self):
        # SRAM contents are unknown at power-up. The model starts them at zero.
        self.coefficients = [empty_set() for index in range(SETS)]
        self.tables = Tables()
        self.reset()

    def reset(self):
        # A reset of clk clears the pipeline state only, so tables and
        # coefficients survive it.
        self.previous_position = (0, 0)
        self.write_address = 0
        self.marker_list = [MarkerEntry(address=0, set=0)]
        self.field_coefficients = empty_set()
        self.last_field_set = 0
        self.delivered = 0

    # REGISTERS
    def write(self, address, data):
        address &= mask(12)
        data &= mask(32)
        if WIDTH_TABLE_ADDRESS <= address < SETTLING_TABLE_ADDRESS:
            self.tables.shaping[address - WIDTH_TABLE_ADDRESS] = data
        elif SETTLING_TABLE_ADDRESS <= address < SETTLING_TABLE_ADDRESS + SETTLING_ENTRIES:
            self.tables.settling[address - SETTLING_TABLE_ADDRESS] = data & mask(16)
        elif address >= COEFFICIENT_ADDRESS:
            number, row, slot = self.coefficient_location(address)
            if not reserved_slot(row, slot):
                self.coefficients[number][row][slot] = signed(data, COEFFICIENT_BITS)

    def read(self, address):
        address &= mask(12)
        if address == IDENTIFICATION_ADDRESS:
            return IDENTIFICATION
        if address == STATUS_ADDRESS:
            return self.status()
        if address == DELIVERED_ADDRESS:
            return self.delivered
        if WIDTH_TABLE_ADDRESS <= address < SETTLING_TABLE_ADDRESS:
            return self.tables.shaping[address - WIDTH_TABLE_ADDRESS]
        if SETTLING_TABLE_ADDRESS <= address < SETTLING_TABLE_ADDRESS + SETTLING_ENTRIES:
            return self.tables.settling[address - SETTLING_TABLE_ADDRESS]
        if address >= COEFFICIENT_ADDRESS:
            number, row, slot = self.coefficient_location(address)
            if reserved_slot(row, slot):
                return 0
            return self.coefficients[number][row][slot] & mask(32)
        return 0

    @staticmethod
    def coefficient_location(address):
        offset = address - COEFFICIENT_ADDRESS
        return offset >> 5, (offset >> 3) & 3, offset & 7

    def status(self):
        # Every shot is delivered as soon as it is offered, so the queue
        # reads empty. Compare the status against the model only when the
        # block is idle.
        queue_occupancy = 0
        return (queue_occupancy
                | len(self.marker_list) << 9
                | self.last_field_set << 16)

    def set_coefficients(self, number):
        return [list(row) for row in self.coefficients[number]]

    # SHOT LINK
    def marker(self, data):
        number = data & mask(6)
        if self.marker_list and self.marker_list[-1].address == self.write_address:
            self.marker_list[-1] = MarkerEntry(address=self.write_address, set=number)
        else:
            self.marker_list.append(MarkerEntry(address=self.write_address, set=number))
        assert len(self.marker_list) <= MARKER_LIST_DEPTH

    def shot(self, record):
        address = self.write_address
        self.write_address = (address + 1) & mask(QUEUE_ADDRESS_BITS)

        # new field
        if self.marker_list and self.marker_list[0].address == address:
            entry = self.marker_list.pop(0)
            self.field_coefficients = self.set_coefficients(entry.set)
            self.last_field_set = entry.set

        word = correct_shot(record, self.field_coefficients, self.tables,
                            self.previous_position)
        shot = unpack_record(record)
        self.previous_position = (shot.main_x, shot.main_y)
        self.delivered = (self.delivered + 1) & mask(32)
        return word

    def run(self, events):
        words = []
        for event in events:
            kind = event[0]
            if kind == "write":
                self.write(event[1], event[2])
            elif kind == "shot":
                words.append(self.shot(event[1]))
            elif kind == "marker":
                self.marker(event[1])
            elif kind == "reset":
                self.reset()
            else:
                raise ValueError(f"unknown event {kind}")
        return words


def coefficient_address(number, row, slot):
    return COEFFICIENT_ADDRESS + 32 * number + 8 * row + slot


# SELF TEST

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def check(self, name, got, expected):
        self.checks += 1
        if got != expected:
            self.failures += 1
            print(f"FAIL {name}: got {got}, expected {expected}")


def zero_axis(**values):
    fields = dict.fromkeys(AxisCoefficients._fields, 0)
    fields.update(values)
    return AxisCoefficients(**fields)


UNITY_SUBFIELD = SubfieldCoefficients(65536, 0, 0, 65536, 0, 0)


def run_self_test():
    test = SelfTest()
    tables = Tables()
    origin = (0, 0)

    # identity
    identity = set_from_named(zero_axis(), zero_axis(), UNITY_SUBFIELD)
    record = pack_record(Shot(1000, -2000, 300, -400, 0, 0))
    result = correct_shot_result(record, identity, tables, origin)
    test.check("identity main x", result.main_x, 4000)
    test.check("identity main y", result.main_y, -8000)
    test.check("identity sub x", result.sub_x, 1200)
    test.check("identity sub y", result.sub_y, -1600)

    # linear and cubic terms
    # c10 of 16 is one input LSB at u = 1, so u = 0.5 adds two DAC LSB.
    linear = set_from_named(zero_axis(c10=16), zero_axis(), UNITY_SUBFIELD)
    record = pack_record(Shot(1 << 16, 0, 0, 0, 0, 0))
    test.check("c10 at u = 0.5",
               correct_shot_result(record, linear, tables, origin).main_x, 262146)
    cubic = set_from_named(zero_axis(c30=1600), zero_axis(c03=1600), UNITY_SUBFIELD)
    record = pack_record(Shot(1 << 16, -(1 << 16), 0, 0, 0, 0))
    result = correct_shot_result(record, cubic, tables, origin)
    test.check("c30 at u = 0.5", result.main_x, 262194)
    test.check("c03 at v = -0.5", result.main_y, -262194)

    # ties toward plus infinity
    test.check("rnd_1 of -1", rnd(-1, 1), 0)
    test.check("rnd_1 of +1", rnd(1, 1), 1)
    test.check("rnd_1 of -3", rnd(-3, 1), -1)
    half_up = set_from_named(zero_axis(c00=2), zero_axis(c00=-2), UNITY_SUBFIELD)
    result = correct_shot_result(pack_record(Shot(0, 0, 0, 0, 0, 0)), half_up, tables, origin)
    test.check("main x +0.5 LSB", result.main_x, 1)
    test.check("main y -0.5 LSB", result.main_y, 0)
    eighth = set_from_named(zero_axis(), zero_axis(),
                            SubfieldCoefficients(8192, 0, 0, 8192, 0, 0))
    result = correct_shot_result(pack_record(Shot(0, 0, 1, -1, 0, 0)), eighth, tables, origin)
    test.check("sub x +0.5 LSB", result.sub_x, 1)
    test.check("sub y -0.5 LSB", result.sub_y, 0)
    result = correct_shot_result(pack_record(Shot(0, 0, 3, -3, 0, 0)), eighth, tables, origin)
    test.check("sub x +1.5 LSB", result.sub_x, 2)
    test.check("sub y -1.5 LSB", result.sub_y, -1)
    tie_table = [0] * SHAPING_ENTRIES
    tie_table[0] = 8                              # base 0.5 LSB, slope 0
    tie_table[HEIGHT_OFFSET] = (0xFFF7 << 16)     # base 0, slope -9
    tie_table[HEIGHT_OFFSET + 1] = 24             # base 1.5 LSB, slope 0
    test.check("rnd_7 of -64", rnd(-64, 7), 0)
    test.check("rnd_7 of -65", rnd(-65, 7), -1)
    test.check("width +0.5 LSB", shape(0, tie_table, 0), 1)
    test.check("height -63/128 LSB", shape(7, tie_table, HEIGHT_OFFSET), 0)
    test.check("height +1.5 LSB", shape(8, tie_table, HEIGHT_OFFSET), 2)

    # saturation of main X and Y
    high = set_from_named(zero_axis(c00=131071), zero_axis(c00=-131072), UNITY_SUBFIELD)
    result = correct_shot_result(pack_record(Shot(131071, -131072, 0, 0, 0, 0)), high, tables, origin)
    test.check("main x saturates high", result.main_x, 524287)
    test.check("main y saturates low", result.main_y, -524288)
    low = set_from_named(zero_axis(c00=-131072), zero_axis(c00=131071), UNITY_SUBFIELD)
    result = correct_shot_result(pack_record(Shot(-131072, 131071, 0, 0, 0, 0)), low, tables, origin)
    test.check("main x saturates low", result.main_x, -524288)
    test.check("main y saturates high", result.main_y, 524287)
    result = correct_shot_result(pack_record(Shot(131071, 0, 0, 0, 0, 0)), half_up, tables, origin)
    test.check("main x at 4 X + 1", result.main_x, 524285)

    # saturation of sub X and Y
    strong = set_from_named(zero_axis(), zero_axis(),
                            SubfieldCoefficients(131071, 0, 0, 131071, 0, 0))
    result = correct_shot_result(pack_record(Shot(0, 0, 2047, -2048, 0, 0)), strong, tables, origin)
    test.check("sub x saturates high", result.sub_x, 8191)
    test.check("sub y saturates low", result.sub_y, -8192)
    result = correct_shot_result(pack_record(Shot(0, 0, -2048, 2047, 0, 0)), strong, tables, origin)
    test.check("sub x saturates low", result.sub_x, -8192)
    test.check("sub y saturates high", result.sub_y, 8191)
    offset = set_from_named(zero_axis(), zero_axis(),
                            SubfieldCoefficients(65536, 0, 0, 65536, 4, -5))
    result = correct_shot_result(pack_record(Shot(0, 0, 2047, -2048, 0, 0)), offset, tables, origin)
    test.check("sub x 8188 + 4", result.sub_x, 8191)
    test.check("sub y -8192 - 5", result.sub_y, -8192)

    # saturation of width and height
    shaping = [0] * SHAPING_ENTRIES
    shaping[127] = (0x7FFF << 16) | 0xFFFF   # base 65535, slope 32767
    shaping[0] = (0x8000 << 16)              # base 0, slope -32768
    shaping[HEIGHT_OFFSET + 127] = 0xFFFF    # base 65535, slope 0
    shaping[HEIGHT_OFFSET] = (0x8000 << 16) | 0x0100
    shaping[5] = 65520                       # base 4095 LSB exactly
    saturating = Tables(shaping=shaping)
    result = correct_shot_result(pack_record(Shot(0, 0, 0, 0, 1023, 1023)), identity, saturating, origin)
    test.check("width saturates high", result.width, 4095)
    test.check("height saturates high", result.height, 4095)
    result = correct_shot_result(pack_record(Shot(0, 0, 0, 0, 7, 7)), identity, saturating, origin)
    test.check("width saturates low", result.width, 0)
    test.check("height saturates low", result.height, 0)
    test.check("width at 4095", shape(40, shaping, 0), 4095)
    test.check("height base 256 slope -32768 f 0", shape(0, shaping, HEIGHT_OFFSET), 16)

    # log bin edges
    for step, expected in ((0, 0), (1, 1), (63, 63), (64, 64), (67, 64), (68, 65),
                           (127, 79), (128, 80), (255, 95), (256, 96),
                           (1 << 17, 240), ((1 << 17) + (1 << 13), 241),
                           ((1 << 18) - 1, 255)):
        test.check(f"bin of step {step}", settling_bin(step), expected)

    # settling step from the previous position
    settling = Tables(settling=list(range(1000, 1256)))
    record = pack_record(Shot(-131072, 5, 0, 0, 0, 0))
    result = correct_shot_result(record, identity, settling, (131071, 0))
    test.check("settle for step 2^18 - 1", result.settle, 1255)
    result = correct_shot_result(record, identity, settling, (-131072 + 3, -58))
    test.check("settle for step 63 on y", result.settle, 1063)

    # packing
    word = pack_dac(Result(-1, 1, -2, 2, 4095, 1, 0xBEEF))
    test.check("dac packing", word, 0xFFFFF00001_FFF8002_FFF001_BEEF)
    test.check("record packing", pack_record(Shot(-1, 1, -2, 2, 1023, 1)),
               0xFFFFC0001_FFE002_FFC01)

    # registers
    model = DcuModel()
    model.write(coefficient_address(5, 1, 6), 0xABC2_0000)
    model.write(coefficient_address(5, 2, 6), 0x1234)
    model.write(coefficient_address(5, 3, 7), 0x1234)
    model.write(0x2FF, 0xABCD_1234)
    model.write(0x300, 0x5555)
    model.write(0x000, 0x5555)
    test.check("identification", model.read(0x000), 0x44435531)
    test.check("coefficient sign extended", model.read(coefficient_address(5, 1, 6)), 0xFFFE_0000)
    test.check("reserved slot 6 row 2", model.read(coefficient_address(5, 2, 6)), 0)
    test.check("reserved slot 7", model.read(coefficient_address(5, 3, 7)), 0)
    test.check("settling bits 15:0", model.read(0x2FF), 0x1234)
    test.check("unmapped address", model.read(0x300), 0)
    test.check("status after reset", model.read(0x001), 1 << 9)

    # marker list
    model = DcuModel()
    model.write(coefficient_address(0, 3, 2), 4)        # set 0, c00 X = 1 DAC LSB
    model.write(coefficient_address(7, 3, 2), 8)        # set 7, c00 X = 2
    model.write(coefficient_address(9, 3, 2), 12)       # set 9, c00 X = 3
    zero = pack_record(Shot(0, 0, 0, 0, 0, 0))
    events = [("shot", zero), ("marker", 9), ("marker", 7), ("shot", zero),
              ("shot", zero), ("marker", (0xFFFF << 6) | 9), ("shot", zero),
              ("marker", 0)]
    main_x = [unpack_dac(word).main_x for word in model.run(events)]
    test.check("marker list order", main_x, [1, 2, 2, 3])
    test.check("status with trailing marker", model.read(0x001), (1 << 9) | (9 << 16))
    test.check("shots delivered", model.read(0x002), 4)
    main_x = [unpack_dac(word).main_x for word in model.run([("shot", zero)])]
    test.check("trailing marker", main_x, [1])
    model.run([("marker", 7), ("reset",), ("shot", zero)])
    test.check("set 0 after reset", unpack_dac(model.run([("shot", zero)])[0]).main_x, 1)

    print(f"self-test: {test.checks} checks, {test.failures} failed")
    return test.failures == 0


if __name__ == "__main__":
    if sys.argv[1:] != ["--self-test"]:
        sys.exit("usage: dcu_model.py --self-test")
    sys.exit(0 if run_self_test() else 1)
