#!/usr/bin/env python3
"""Provisional abstract of ddf_slice (LEF and Liberty) for developing the top
level before the hardened slice writes its own views."""

import argparse
import pathlib

WIDTH = 230.0
HEIGHT = 80.0
PIN_PITCH = 0.144
PIN_DEPTH = 0.5
STRAP_WIDTH = 1.0
STRAP_PITCH = 24.0

# name, direction, width
PORTS = [
    ("core_clk", "input", 1), ("core_rst_n", "input", 1),
    ("scan_en", "input", 1), ("test_mode", "input", 1),
    ("scan_in", "input", 4), ("scan_out", "output", 4),
    ("op_lookup", "input", 1), ("op_release", "input", 1),
    ("op_line", "input", 512), ("op_sig", "input", 32), ("op_lpa", "input", 30),
    ("op_old_ppa", "input", 30), ("op_old_sig", "input", 32), ("op_credit", "output", 1),
    ("vs_valid", "input", 1), ("vs_line", "input", 512), ("vs_entry", "input", 6),
    ("vs_gen", "input", 1), ("vs_status", "input", 6),
    ("vq_valid", "output", 1), ("vq_ppa", "output", 30), ("vq_entry", "output", 6),
    ("vq_gen", "output", 1), ("vq_credit", "input", 1),
    ("dq_valid", "output", 1), ("dq_lpa", "output", 30), ("dq_ppa", "output", 30),
    ("dq_kind", "output", 2), ("dq_free_valid", "output", 1), ("dq_free_ppa", "output", 30),
    ("dq_flags", "output", 3), ("dq_credit", "input", 1), ("dq_accept", "input", 1),
    ("fp_valid", "input", 1), ("fp_ppa", "input", 30), ("fp_credit", "output", 1),
    ("ev_overflow", "output", 1), ("ev_verify_fail", "output", 1),
    ("ev_parity", "output", 1), ("ev_stale", "output", 1),
    ("inj_parity", "input", 1), ("init_done", "output", 1),
]

# slow and fast views: input setup, input hold, clock to output, output slope per fF
CORNERS = {
    "slow": (364.0, 0.0, 364.0, 4.0),
    "fast": (220.0, 0.0, 220.0, 2.5),
}


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def pin_order():
    """Line bits 0 to 255 at the west end, 256 to 511 at the east end,
    the narrow ports in the middle with core_clk at the centre."""
    direction = {}
    for name, dirn, width in PORTS:
        for bit in bits(name, width):
            direction[bit] = dirn

    west = []
    east = []
    for i in range(256):
        west += [f"op_line[{i}]", f"vs_line[{i}]"]
        east += [f"op_line[{256 + i}]", f"vs_line[{256 + i}]"]

    narrow = [b for name, _, width in PORTS if name not in ("op_line", "vs_line", "core_clk")
              for b in bits(name, width)]
    half = len(narrow) // 2
    middle = narrow[:half] + ["core_clk"] + narrow[half:]
    return west + middle + east, direction


def write_lef(path, order, direction):
    start = WIDTH / 2 - order.index("core_clk") * PIN_PITCH
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO ddf_slice", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;", "  SYMMETRY X Y ;"]

    for index, bit in enumerate(order):
        layer, half_width, offset, pitch = ("M3", 0.009, 0.009, 0.036) if index % 2 == 0 else ("M5", 0.012, 0.012, 0.048)
        x = offset + round((start + index * PIN_PITCH - offset) / pitch) * pitch
        use = "CLOCK" if bit == "core_clk" else "SIGNAL"
        lines += [f"  PIN {bit}", f"    DIRECTION {direction[bit].upper()} ;", f"    USE {use} ;",
                  "    PORT", f"      LAYER {layer} ;",
                  f"        RECT {x - half_width:.3f} 0.000 {x + half_width:.3f} {PIN_DEPTH:.3f} ;",
                  "    END", f"  END {bit}"]

    straps = {"VDD": [], "VSS": []}
    x = STRAP_PITCH / 4
    net = "VDD"
    while x + STRAP_WIDTH < WIDTH:
        straps[net].append(x)
        net = "VSS" if net == "VDD" else "VDD"
        x += STRAP_PITCH / 2
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;"]
        lines += [f"        RECT {x:.3f} 1.000 {x + STRAP_WIDTH:.3f} {HEIGHT - 1.0:.3f} ;" for x in straps[net]]
        lines += ["    END", f"  END {net}"]

    # obstructions leave the pin strip on M3 and M5 and the M5 straps open
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M3 ;", f"      RECT 0.000 {PIN_DEPTH + 0.1:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M5 ;"]
    edges = sorted(straps["VDD"] + straps["VSS"])
    left = 0.0
    for x in edges:
        lines.append(f"      RECT {left:.3f} {PIN_DEPTH + 0.1:.3f} {x - 0.1:.3f} {HEIGHT:.3f} ;")
        left = x + STRAP_WIDTH + 0.1
    lines.append(f"      RECT {left:.3f} {PIN_DEPTH + 0.1:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;")
    lines += ["  END", "END ddf_slice", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_liberty(path, corner):
    setup, hold, clock_to_output, slope = CORNERS[corner]
    voltage = 0.63 if corner == "slow" else 0.77
    lines = [f"library (ddf_slice_{corner}) {{",
             "  delay_model : table_lookup ;",
             '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;',
             '  pulling_resistance_unit : "1kohm" ;', '  leakage_power_unit : "1nW" ;',
             "  capacitive_load_unit (1, ff) ;",
             f"  nom_voltage : {voltage} ;", "  nom_temperature : 25 ;", "  nom_process : 1 ;",
             "  slew_lower_threshold_pct_rise : 10 ;", "  slew_upper_threshold_pct_rise : 90 ;",
             "  slew_lower_threshold_pct_fall : 10 ;", "  slew_upper_threshold_pct_fall : 90 ;",
             "  input_threshold_pct_rise : 50 ;", "  output_threshold_pct_rise : 50 ;",
             "  input_threshold_pct_fall : 50 ;", "  output_threshold_pct_fall : 50 ;",
             "  lu_table_template (delay_2x2) {", "    variable_1 : input_net_transition ;",
             "    variable_2 : total_output_net_capacitance ;",
             '    index_1 ("5, 300") ;', '    index_2 ("1, 50") ;', "  }",
             "  lu_table_template (check_1) {", "    variable_1 : related_pin_transition ;",
             '    index_1 ("5, 300") ;', "  }",
             "  cell (ddf_slice) {", f"    area : {WIDTH * HEIGHT:.1f} ;", "    dont_use : true ;",
             "    dont_touch : true ;", "    interface_timing : true ;"]

    widths = sorted({width for _, _, width in PORTS if width > 1})
    for width in widths:
        lines += [f"    type (bus_{width}) {{", "      base_type : array ;", "      data_type : bit ;",
                  f"      bit_width : {width} ;", f"      bit_from : {width - 1} ;", "      bit_to : 0 ;",
                  "      downto : true ;", "    }"]

    delay_low = clock_to_output + slope
    delay_high = clock_to_output + 50 * slope
    for name, dirn, width in PORTS:
        if width == 1:
            lines += [f"    pin ({name}) {{"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{width} ;"]
        lines += [f"      direction : {dirn} ;"]
        if name == "core_clk":
            lines += ["      clock : true ;", "      capacitance : 2.0 ;", "    }"]
            continue
        if dirn == "input":
            lines += ["      capacitance : 1.0 ;"]
            for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
                lines += ["      timing () {", '        related_pin : "core_clk" ;', f"        timing_type : {kind} ;",
                          f'        rise_constraint (check_1) {{ values ("{value}, {value}") ; }}',
                          f'        fall_constraint (check_1) {{ values ("{value}, {value}") ; }}', "      }"]
        else:
            table = f'values ("{delay_low}, {delay_high}", "{delay_low}, {delay_high}") ;'
            transition = f'values ("{2 * slope + 10}, {50 * 2 * slope}", "{2 * slope + 10}, {50 * 2 * slope}") ;'
            lines += ["      max_capacitance : 60 ;", "      timing () {", '        related_pin : "core_clk" ;',
                      "        timing_type : rising_edge ;",
                      f"        cell_rise (delay_2x2) {{ {table} }}", f"        cell_fall (delay_2x2) {{ {table} }}",
                      f"        rise_transition (delay_2x2) {{ {transition} }}",
                      f"        fall_transition (delay_2x2) {{ {transition} }}", "      }"]
        lines.append("    }")
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir", type=pathlib.Path)
    args = parser.parse_args()
    args.outdir.mkdir(parents=True, exist_ok=True)
    order, direction = pin_order()
    write_lef(args.outdir / "ddf_slice.lef", order, direction)
    for corner in CORNERS:
        write_liberty(args.outdir / f"ddf_slice_{corner}.lib", corner)


if __name__ == "__main__":
    main()
