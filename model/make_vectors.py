"""Conversion vectors for the format testbench run.

This script writes tests/cases/convert_vectors.hex, which is generated and must
not be edited by hand. Run `python3 model/make_vectors.py` from any folder to
make it again. The output is the same on every run, because the random codes
come from a fixed seed.

The file holds exactly 2048 lines for $readmemh, with no comment line. Each line
is one 264-bit word of 66 hex digits, {type[3:0], count[3:0], raw[127:0],
expected[127:0]}. Only count[1:0] is used, and count[3:2] is 0. Attribute byte 0
is raw[7:0], and the bytes beyond the attribute's size are random. Expected holds
component x at bits 31:0, then y, z and w. Every type 0 to 15 meets every count
in 32 lines, which begin with the type's corner codes and go on with random
codes. The expected values come from the reference model in vaf_model.py.
"""

import random
import sys
from pathlib import Path

import vaf_model

SEED = 0x56414600
VECTORS_PER_FORMAT = 32
OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "convert_vectors.hex"

FLOAT32_CORNERS = [
    0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x00000001, 0x807FFFFF,
    0x7F7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF,
]

CORNERS = {
    vaf_model.UNORM8: [0x00, 0xFF, 0x01, 0x80, 0x7F, 0xFE],
    vaf_model.SNORM8: [0x00, 0x7F, 0x81, 0x80, 0x01, 0xFF, 0x40, 0xC0],
    vaf_model.UINT8: [0x00, 0xFF, 0x01, 0x80],
    vaf_model.SINT8: [0x00, 0x7F, 0x80, 0xFF, 0x01, 0x81],
    vaf_model.UNORM16: [0x0000, 0xFFFF, 0x0001, 0x8000, 0x7FFF, 0xFFFE],
    vaf_model.SNORM16: [0x0000, 0x7FFF, 0x8001, 0x8000, 0x0001, 0xFFFF, 0x4000, 0xC000],
    vaf_model.UINT16: [0x0000, 0xFFFF, 0x0001, 0x8000],
    vaf_model.SINT16: [0x0000, 0x7FFF, 0x8000, 0xFFFF, 0x0001, 0x8001],
    vaf_model.FLOAT16: [
        0x0000, 0x8000, 0x0001, 0x8001, 0x03FF, 0x0400, 0x3C00, 0xBC00,
        0x7BFF, 0x7C00, 0xFC00, 0x7E00, 0x7C01, 0xFFFF, 0x3555, 0x0200,
    ],
    vaf_model.UNORM10_10_10_2: [
        0x00000000, 0xFFFFFFFF, 0x000003FF, 0x000FFC00, 0x3FF00000, 0xC0000000,
        0x40000000, 0x80000000, 0x2AAAAAAA, 0x55555555, 0x00100401, 0x3FEFFBFE,
    ],
}


def element_codes(type_code, count, generator, corner_index):
    """Return the attribute's element codes, or None when the corners are used up."""
    if type_code == vaf_model.UNORM10_10_10_2:
        codes_needed = 1
        element_bits = 32
    else:
        codes_needed = count + 1
        element_bits = 8 * vaf_model.ELEMENT_BYTES[type_code]
    corners = CORNERS.get(type_code, FLOAT32_CORNERS)

    start = corner_index * codes_needed
    if start < len(corners):
        return [corners[(start + index) % len(corners)] for index in range(codes_needed)]
    return [generator.getrandbits(element_bits) for _ in range(codes_needed)]


def build_vectors():
    generator = random.Random(SEED)
    lines = []
    for type_code in range(16):
        for count in range(4):
            for number in range(VECTORS_PER_FORMAT):
                codes = element_codes(type_code, count, generator, number)

                # Fill every byte, then lay the elements over the low bytes
                raw = bytearray(generator.getrandbits(8) for _ in range(16))
                width = 4 if type_code == vaf_model.UNORM10_10_10_2 else vaf_model.ELEMENT_BYTES[type_code]
                for index, code in enumerate(codes):
                    raw[index * width:(index + 1) * width] = code.to_bytes(width, "little")

                components = vaf_model.convert(type_code, count, bytes(raw))
                expected = sum(value << (32 * index) for index, value in enumerate(components))
                word = (type_code << 260) | (count << 256) | (int.from_bytes(raw, "little") << 128) | expected
                lines.append(f"{word:066x}")
    return lines


def main():
    lines = build_vectors()
    print(f"make_vectors: {len(lines)} vectors for 16 types and 4 counts")
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    OUTPUT.write_text("\n".join(lines) + "\n")
    print(f"make_vectors: wrote {OUTPUT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
