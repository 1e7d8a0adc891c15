#!/usr/bin/env python3
# =============================================================================
# fhc_model.py           Reference model of frames, funnel and IQ compression
# =============================================================================

import argparse
import os
import sys

# =============================================================================
# Constants
# =============================================================================

ETHERTYPE_ECPRI   = 0xAEFE
HEADER_BYTES      = 26
SECTION_BYTES     = 4
MAX_SECTIONS      = 32
PRB_LIMIT         = 273
VALUES_PER_PRB    = 24
BEAT_BYTES        = 32

METHOD_NONE       = 0
METHOD_BFP        = 1
METHOD_MODULATION = 2
METHOD_RESERVED   = 3


class BadFrame(Exception):
    pass


# =============================================================================
# Bits and numbers
# =============================================================================

def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def width_of(code):
    return 16 if code == 0 else code


def pack_fields(fields, width):
    # Fields are packed most significant bit first from bit 7 of byte 0.
    bits = 0
    for field in fields:
        bits = (bits << width) | (field & ((1 << width) - 1))
    count = len(fields) * width
    pad = (-count) % 8
    bits <<= pad
    return bits.to_bytes((count + pad) // 8, "big")


def unpack_fields(data, bit_offset, width, count):
    total = len(data) * 8
    if bit_offset + width * count > total:
        raise BadFrame("fields run past the data")
    bits = int.from_bytes(data, "big")
    fields = []
    for k in range(count):
        shift = total - bit_offset - (k + 1) * width
        fields.append((bits >> shift) & ((1 << width) - 1))
    return fields


# =============================================================================
# Section table
# =============================================================================

class SectionEntry:
    def __init__(self, beam=0, start_prb=0, prb_count=PRB_LIMIT, width=9,
                 method=METHOD_BFP, csf=0, scaler=2048, valid=True, reserved=0):
        self.beam = beam
        self.start_prb = start_prb
        self.prb_count = prb_count
        self.width = width
        self.method = method
        self.csf = csf
        self.scaler = scaler
        self.valid = valid
        self.reserved = reserved

    def word(self):
        return ((self.beam & 0x7FFF)
                | (self.start_prb & 0x1FF) << 15
                | (self.prb_count & 0x1FF) << 24
                | (self.width & 0xF) << 33
                | (self.method & 0x3) << 37
                | (self.csf & 0x1) << 39
                | (self.scaler & 0xFFF) << 40
                | (self.reserved & 0x7FF) << 52
                | int(self.valid) << 63)

    @classmethod
    def from_word(cls, word):
        return cls(beam=word & 0x7FFF,
                   start_prb=(word >> 15) & 0x1FF,
                   prb_count=(word >> 24) & 0x1FF,
                   width=(word >> 33) & 0xF,
                   method=(word >> 37) & 0x3,
                   csf=(word >> 39) & 0x1,
                   scaler=(word >> 40) & 0xFFF,
                   reserved=(word >> 52) & 0x7FF,
                   valid=bool(word >> 63))

    def bits(self):
        # Uncompressed PRBs carry 16-bit values whatever the width field holds.
        return 16 if self.method == METHOD_NONE else width_of(self.width)

    def prb_bytes(self):
        return 3 * self.bits() + (1 if self.method == METHOD_BFP else 0)


def table_index(eaxc, section_id):
    # Index into the carrier's table: {layer[3:0], sectionId[3:0]}.
    return ((eaxc & 0xF) << 4) | (section_id & 0xF)


class SectionTable:
    def __init__(self):
        self.entries = {}

    def set(self, carrier, index, entry):
        self.entries[(carrier, index)] = entry

    def lookup(self, eaxc, section_id):
        carrier = (eaxc >> 4) & 1
        return self.entries.get((carrier, table_index(eaxc, section_id)),
                                SectionEntry(valid=False))


# =============================================================================
# Decompressor
# =============================================================================

def decompress_value(mantissa, width, method, param=0, csf=0, scaler=0):
    m = signed(mantissa, width)
    if method == METHOD_NONE:
        return m
    if method == METHOD_BFP:
        return sat16(m << (param & 0xF))
    if method == METHOD_MODULATION:
        product = (2 * m + csf) * scaler
        if width <= 4:
            return sat16(product << (4 - width))
        return sat16(product >> (width - 4))
    raise BadFrame("reserved method")


def decompress_prb(fields, entry, param):
    width = entry.bits()
    return [decompress_value(field, width, entry.method, param, entry.csf, entry.scaler)
            for field in fields]


# =============================================================================
# Funnel
# =============================================================================

def funnel_prb(data, byte_offset, entry):
    # One PRB: udCompParam only under block floating point, then 24 fields.
    width = entry.bits()
    param = 0
    if entry.method == METHOD_BFP:
        if byte_offset >= len(data):
            raise BadFrame("PRB runs past the data")
        param = data[byte_offset]
        byte_offset += 1
    fields = unpack_fields(data[byte_offset:byte_offset + 3 * width], 0, width, VALUES_PER_PRB)
    return param, fields, byte_offset + 3 * width


# =============================================================================
# Compressor
# =============================================================================

def exponent(values):
    folded = 0
    for v in values:
        v = signed(v, 16)
        folded |= v ^ (v >> 15)
    return 1 + folded.bit_length()


def shift_for(values, width):
    return max(0, exponent(values) - width)


def round_shift(value, shift):
    # Round to nearest, ties away from zero.
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def compress_prb(values, width):
    shift = shift_for(values, width)
    mantissas = [saturate(round_shift(signed(v, 16), shift), width) for v in values]
    return shift, mantissas


def compress_prb_article(values, width):
    # Convention of the reference article: S = E - W + 1, one bit less range.
    shift = max(0, exponent(values) - width + 1)
    return shift, [saturate(round_shift(signed(v, 16), shift), width) for v in values]


# =============================================================================
# Downlink frames
# =============================================================================

def build_downlink_frame(eaxc, sequence, symbol, sections, table):
    # sections: list of (section_id, start_prb, [(param, fields), ...])
    payload = bytearray()
    for section_id, start_prb, prbs in sections:
        entry = table.lookup(eaxc, section_id)
        count = len(prbs)
        payload += ((section_id & 0xFFF) << 4 | (start_prb >> 8) & 0x3).to_bytes(2, "big")
        payload += bytes([start_prb & 0xFF, count & 0xFF])
        for param, fields in prbs:
            if entry.method == METHOD_BFP:
                payload.append(param & 0xFF)
            payload += pack_fields(fields, entry.bits())
    header = bytearray(12)
    header += ETHERTYPE_ECPRI.to_bytes(2, "big")
    header += bytes([0x10, 0x00])
    header += (8 + len(payload)).to_bytes(2, "big")
    header += (eaxc & 0x1F).to_bytes(2, "big")
    header += bytes([sequence & 0xFF, 0x80, 0x90])
    header += (symbol & 0xFFFFFF).to_bytes(3, "big")
    return bytes(header + payload)


def parse_downlink_frame(frame, table):
    # Returns (eaxc, sequence, symbol, prbs); a bad frame raises BadFrame.
    if len(frame) < HEADER_BYTES:
        raise BadFrame("frame shorter than its header")
    checks = [
        (int.from_bytes(frame[12:14], "big") == ETHERTYPE_ECPRI, "EtherType"),
        (frame[14] == 0x10, "ecpriRevision or reserved bits"),
        (frame[15] == 0x00, "ecpriMessage"),
        (len(frame) == 18 + int.from_bytes(frame[16:18], "big"), "ecpriPayload length"),
        (int.from_bytes(frame[18:20], "big") >> 5 == 0, "ecpriPcid high bits"),
        (frame[21] == 0x80, "E bit or subsequence ID"),
        (frame[22] == 0x90, "dataDirection, payloadVersion or filterIndex"),
    ]
    for good, field in checks:
        if not good:
            raise BadFrame(field)

    eaxc = frame[19] & 0x1F
    sequence = frame[20]
    symbol = int.from_bytes(frame[23:26], "big")
    prbs = []
    offset = HEADER_BYTES
    sections = 0
    while offset < len(frame):
        sections += 1
        if sections > MAX_SECTIONS:
            raise BadFrame("more than 32 sections")
        if offset + SECTION_BYTES > len(frame):
            raise BadFrame("section header past the end")
        word = int.from_bytes(frame[offset:offset + 2], "big")
        section_id = word >> 4
        start_prb = (word & 0x3) << 8 | frame[offset + 2]
        count = frame[offset + 3] or PRB_LIMIT
        if section_id >> 4:
            raise BadFrame("sectionId bits 11 to 4")
        entry = table.lookup(eaxc, section_id)
        if not entry.valid:
            raise BadFrame("section entry not valid")
        if entry.method == METHOD_RESERVED:
            raise BadFrame("reserved method")
        if start_prb + count > PRB_LIMIT:
            raise BadFrame("startPrbu + numPrbu over 273")
        if start_prb < entry.start_prb or start_prb + count > entry.start_prb + entry.prb_count:
            raise BadFrame("PRBs outside the entry's range")
        offset += SECTION_BYTES
        if offset + count * entry.prb_bytes() > len(frame):
            raise BadFrame("section runs past the frame")
        for k in range(count):
            param, fields, offset = funnel_prb(frame, offset, entry)
            last = offset == len(frame) and k == count - 1
            prbs.append({
                "layer": eaxc,
                "symbol": symbol,
                "prb": start_prb + k,
                "beam": entry.beam,
                "values": decompress_prb(fields, entry, param),
                "last": last,
            })
    return eaxc, sequence, symbol, prbs


# =============================================================================
# Packer: uplink frames
# =============================================================================

def build_uplink_frame(destination, source, eaxc, sequence, symbol, section_id,
                       start_prb, width, prbs):
    # prbs: list of 24-value lists of 16-bit IQ in arrival order
    count = len(prbs)
    frame = bytearray(destination.to_bytes(6, "big") + source.to_bytes(6, "big"))
    frame += ETHERTYPE_ECPRI.to_bytes(2, "big")
    frame += bytes([0x10, 0x00])
    frame += (12 + count * (3 * width + 1)).to_bytes(2, "big")
    frame += (eaxc & 0x1F).to_bytes(2, "big")
    frame += bytes([sequence & 0xFF, 0x80, 0x10])
    frame += (symbol & 0xFFFFFF).to_bytes(3, "big")
    frame += ((section_id & 0xFFF) << 4 | (start_prb >> 8) & 0x3).to_bytes(2, "big")
    frame += bytes([start_prb & 0xFF, count % 256 if count != PRB_LIMIT else 0])
    for values in prbs:
        shift, mantissas = compress_prb(values, width)
        frame.append(shift & 0xF)
        frame += pack_fields(mantissas, width)
    return bytes(frame)


def beats(frame):
    # 256-bit beats: (data, keep, last); byte i of a beat in bits 8i+7 to 8i.
    result = []
    for start in range(0, len(frame), BEAT_BYTES):
        chunk = frame[start:start + BEAT_BYTES]
        data = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        result.append((data, keep, start + BEAT_BYTES >= len(frame)))
    return result


# =============================================================================
# Vector files for the testbench
# =============================================================================

def compression_cases():
    cases = []
    for width in range(6, 17):
        cases.append((width, [0] * VALUES_PER_PRB))
        cases.append((width, [1] + [0] * 23))
        cases.append((width, [0xFFFF] + [0] * 23))
        cases.append((width, [32767] + [-32768 & 0xFFFF] + [0] * 22))
        cases.append((width, [32767] + [0] * 23))
        cases.append((width, [-32768 & 0xFFFF] + [0] * 23))
        cases.append((width, [v & 0xFFFF for v in (3400, -512, 120, 4100, -250, 15)] + [0] * 18))

        # Ties at half an LSB both ways, and the values each side of the tie
        # that rounds the peak up into saturation.
        for exponent_bits in (12, 15):
            peak = (1 << (exponent_bits - 1)) - 1
            shift = max(0, exponent_bits - width)
            if shift > 0:
                half = 1 << (shift - 1)
                ties = [half, -half, 3 * half, -3 * half, half - 1, -(half - 1),
                        peak - half + 1, peak - half, -(peak - half + 1), -(peak + 1)]
                values = [peak] + ties + [0] * (VALUES_PER_PRB - 1 - len(ties))
                cases.append((width, [v & 0xFFFF for v in values]))

        ramp = [((k * 2749 + width * 97) % 65536) for k in range(VALUES_PER_PRB)]
        cases.append((width, ramp))
    return cases


def decompression_cases():
    cases = []
    for width in range(1, 17):
        top = (1 << width) - 1
        low = 1 << (width - 1)
        fields = [0, 1, top, low, low - 1] + [(k * 37 + width) & top for k in range(19)]
        for param in (0, 7, 15, 0xF3):
            cases.append((METHOD_BFP, width, param, 0, 0, fields))
        for csf, scaler in ((0, 2048), (1, 2048), (1, 4095), (0, 1)):
            cases.append((METHOD_MODULATION, width, 0, csf, scaler, fields))
    ramp = [(k * 2731) & 0xFFFF for k in range(VALUES_PER_PRB)]
    cases.append((METHOD_NONE, 16, 0, 0, 0, [0, 1, 0xFFFF, 0x8000, 0x7FFF] + ramp[5:]))
    return cases


def hex_words(words, digits):
    return [format(w & ((1 << (4 * digits)) - 1), "0{}x".format(digits)) for w in words]


def write_cases(directory):
    os.makedirs(directory, exist_ok=True)
    generator = "// Generated by model/fhc_model.py --write-cases; do not edit"

    compression = compression_cases()
    lines = [generator,
             "// 16-bit words: case count, then per case W, udCompParam, 24 inputs, 24 mantissas"]
    lines.append(format(len(compression), "04x"))
    for width, values in compression:
        shift, mantissas = compress_prb(values, width)
        lines.append(" ".join(hex_words([width, shift], 4)))
        lines.append(" ".join(hex_words(values, 4)))
        lines.append(" ".join(hex_words([m & ((1 << width) - 1) for m in mantissas], 4)))
    with open(os.path.join(directory, "compression.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")

    decompression = decompression_cases()
    lines = [generator,
             "// 16-bit words: case count, then per case method, W, udCompParam, csf, scaler,",
             "// 24 mantissa fields, 24 outputs, PRB byte count, 49 PRB bytes as packed on the wire"]
    lines.append(format(len(decompression), "04x"))
    for method, width, param, csf, scaler, fields in decompression:
        entry = SectionEntry(width=width % 16, method=method, csf=csf, scaler=scaler)
        outputs = decompress_prb(fields, entry, param)
        packed = (bytes([param]) if method == METHOD_BFP else b"") + pack_fields(fields, entry.bits())
        lines.append(" ".join(hex_words([method, width, param, csf, scaler], 4)))
        lines.append(" ".join(hex_words(fields, 4)))
        lines.append(" ".join(hex_words(outputs, 4)))
        lines.append(" ".join(hex_words([len(packed)] + list(packed) + [0] * (49 - len(packed)), 4)))
    with open(os.path.join(directory, "decompression.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")

    return len(compression), len(decompression)


# =============================================================================
# Self-test
# =============================================================================

def self_test():
    results = []

    def check(name, got, expected):
        results.append((name, got == expected))
        if got != expected:
            print("FAIL {}: got {!r}, expected {!r}".format(name, got, expected))

    # worked values of the interface specification, decompression
    check("bfp W=9 param 0x07 m=100", decompress_value(100, 9, METHOD_BFP, 0x07), 12800)
    check("bfp ignores param bits 7:4", decompress_value(100, 9, METHOD_BFP, 0xF7), 12800)
    check("modulation W=2 m=-2 csf 1 scaler 2048",
          decompress_value(-2 & 3, 2, METHOD_MODULATION, 0, 1, 2048), -24576)
    check("bfp saturates high", decompress_value(255, 9, METHOD_BFP, 15), 32767)
    check("bfp saturates low", decompress_value(256, 9, METHOD_BFP, 15), -32768)
    check("uncompressed", decompress_value(0x8000, 16, METHOD_NONE), -32768)

    # worked values of the interface specification, compression
    check("E of peak 4100", exponent([4100] + [0] * 23), 14)
    check("E of zeros", exponent([0] * 24), 1)
    check("E of -32768", exponent([-32768 & 0xFFFF] + [0] * 23), 16)
    check("E of -1", exponent([0xFFFF] + [0] * 23), 1)
    check("S of W=9 peak 4100", shift_for([4100] + [0] * 23, 9), 5)
    check("S of W=16 peak 4100", shift_for([4100] + [0] * 23, 16), 0)
    check("tie away from zero", round_shift(48, 5), 2)
    check("negative tie away from zero", round_shift(-48, 5), -2)
    check("rounding saturates", compress_prb([32767] + [0] * 23, 9), (7, [255] + [0] * 23))
    check("-32768 fits", compress_prb([-32768 & 0xFFFF] + [0] * 23, 9)[1][0], -256)

    # reference article, block floating point example: peak 4100 at W = 9.
    # The article's E = 14 is the signed bit count, as here, but its shift is
    # S = E - W + 1 = 6, which leaves the top mantissa bit unused. Here
    # S = max(0, E - W) = 5, so the mantissas use the whole 9-bit range.
    article = [3400, -512, 120, 4100, -250, 15] + [0] * 18
    article = [v & 0xFFFF for v in article]
    check("article E", exponent(article), 14)
    check("article shift, its convention", compress_prb_article(article, 9)[0], 6)
    check("article mantissas, its convention", compress_prb_article(article, 9)[1][:6],
          [53, -8, 2, 64, -4, 0])
    check("article rebuilt I1 and Q2, its convention",
          [decompress_value(53, 9, METHOD_BFP, 6), decompress_value(64, 9, METHOD_BFP, 6)],
          [3392, 4096])
    shift, mantissas = compress_prb(article, 9)
    check("article shift, this block", shift, 5)
    check("article mantissas, this block", mantissas[:6], [106, -16, 4, 128, -8, 0])
    check("article rebuilt, this block",
          [decompress_value(m & 0x1FF, 9, METHOD_BFP, shift) for m in mantissas[:6]],
          [3392, -512, 128, 4096, -256, 0])

    # funnel: every width both methods, udCompParam only under BFP
    for width in range(1, 17):
        fields = [(k * 7 + width) & ((1 << width) - 1) for k in range(24)]
        for method in (METHOD_BFP, METHOD_MODULATION):
            entry = SectionEntry(width=width % 16, method=method)
            data = (bytes([0x05]) if method == METHOD_BFP else b"") + pack_fields(fields, width)
            param, got, end = funnel_prb(data, 0, entry)
            check("funnel W={} method {}".format(width, method),
                  (param, got, end), (0x05 if method == METHOD_BFP else 0, fields, len(data)))

    # downlink frame: a 10-PRB 2-bit modulation section, then a 9-bit BFP section
    table = SectionTable()
    table.set(0, table_index(3, 1), SectionEntry(beam=100, width=2, method=METHOD_MODULATION,
                                                 csf=1, scaler=2048))
    table.set(0, table_index(3, 2), SectionEntry(beam=200, width=9, method=METHOD_BFP))
    modulation = [(0, [k % 4 for k in range(24)]) for _ in range(10)]
    bfp = [(3, [(k * 21) & 0x1FF for k in range(24)]) for _ in range(2)]
    frame = build_downlink_frame(3, 17, 0x123456, [(1, 20, modulation), (2, 30, bfp)], table)
    eaxc, sequence, symbol, prbs = parse_downlink_frame(frame, table)
    check("frame header", (eaxc, sequence, symbol, len(prbs)), (3, 17, 0x123456, 12))
    check("modulation PRB values", prbs[0]["values"][:4], [8192, 24576, -24576, -8192])
    check("BFP PRB after modulation", prbs[10]["values"][:3], [0, 21 * 8, 42 * 8])
    check("PRB numbers", [p["prb"] for p in prbs], list(range(20, 30)) + [30, 31])
    check("last PRB", [p["last"] for p in prbs].count(True), 1)

    bad = bytearray(frame)
    bad[14] = 0x20
    try:
        parse_downlink_frame(bytes(bad), table)
        check("bad revision dropped", False, True)
    except BadFrame:
        check("bad revision dropped", True, True)
    try:
        parse_downlink_frame(frame[:-1], table)
        check("short frame dropped", False, True)
    except BadFrame:
        check("short frame dropped", True, True)

    # uplink frame: header fields and a PRB round trip through the downlink parser
    values = [v & 0xFFFF for v in (3400, -512, 120, 4100, -250, 15)] + [0] * 18
    uplink = build_uplink_frame(0x020000000001, 0x020000000002, 5, 9, 0x0A1B2C, 7, 40, 9,
                                [values, [0] * 24])
    check("uplink length", len(uplink), 30 + 2 * 28)
    check("uplink ecpriPayload", int.from_bytes(uplink[16:18], "big"), 12 + 2 * 28)
    check("uplink direction byte", uplink[22], 0x10)
    check("uplink section header", uplink[26:30].hex(), "0070" + "2802")
    check("uplink udCompParam", (uplink[30], uplink[58]), (5, 0))
    check("uplink beats", [(keep, last) for _, keep, last in beats(uplink)],
          [((1 << 32) - 1, False), ((1 << 32) - 1, False), ((1 << 22) - 1, True)])

    passed = sum(1 for _, good in results if good)
    failed = len(results) - passed
    print("{} passed, {} failed".format(passed, failed))
    return failed == 0


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Igualada-FHC reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--write-cases", metavar="DIRECTORY")
    args = parser.parse_args()

    if not args.self_test and not args.write_cases:
        parser.print_help()
        return 2
    if args.self_test and not self_test():
        return 1
    if args.write_cases:
        compression, decompression = write_cases(args.write_cases)
        print("wrote {} compression and {} decompression cases to {}".format(
            compression, decompression, args.write_cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
