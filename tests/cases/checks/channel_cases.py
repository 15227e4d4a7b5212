"""Writes the channel check's inputs: a small top as planned, and one whose centre channel is too wide.

Usage: python3 channel_cases.py OUTPUT_DIR"""

import os
import sys

BANK = (40000, 20000)
ENGINE = (16000, 16000)
PREFIX = ("fakeram_32x46", 6080, 11200)
MARGIN = 1000
PREFIX_CHANNEL = 4000
STRIP = 4000

# centre channel of each case, and the line of the report that must name the fault
CASES = {
    "good": (4000, None),
    "wide_centre": (20000, "channel too wide: u_bank0 E to u_bank1: 20.00 um"),
}


def write_case(name, centre, path):
    west_x = MARGIN + PREFIX[1] + PREFIX_CHANNEL
    east_x = west_x + BANK[0] + centre
    band_bottom = MARGIN + BANK[1]
    band_top = band_bottom + ENGINE[1] + 2 * STRIP
    die_width = east_x + BANK[0] + MARGIN
    die_height = band_top + BANK[1] + MARGIN
    engine_x = west_x + BANK[0] + centre // 2 - ENGINE[0] // 2
    prefix_y = (band_bottom + band_top) // 2 - PREFIX[2] // 2

    components = [
        ("u_bank0", "fib_bank", west_x, band_top, "N"),
        ("u_bank1", "fib_bank", east_x, band_top, "FN"),
        ("u_bank2", "fib_bank", west_x, MARGIN, "FS"),
        ("u_bank3", "fib_bank", east_x, MARGIN, "S"),
        ("u_engine", "fib_engine", engine_x, band_bottom + STRIP, "N"),
        ("u_prefix", PREFIX[0], MARGIN, prefix_y, "FN"),
    ]
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN fib_slice ;\n")
        out.write("UNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for instance, master, x, y, orient in components:
            out.write(f"  - {instance} {master} + FIXED ( {x} {y} ) {orient} ;\n")
        out.write("END COMPONENTS\nEND DESIGN\n")


def main():
    output = sys.argv[1]
    os.makedirs(output, exist_ok=True)
    for name, (centre, _) in CASES.items():
        write_case(name, centre, os.path.join(output, f"channels_{name}.def"))


if __name__ == "__main__":
    main()
