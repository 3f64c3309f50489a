#!/usr/bin/env python3
"""Stand-in abstract of nzt_tile (LEF and slow-corner Liberty) for trying
the top's floorplan before the tile's own abstract is written."""

import argparse
from pathlib import Path

PERIOD_PS = 888.89

PORTS = [
    ("clk", "input", 1), ("rst_n", "input", 1), ("stall", "input", 1),
    ("tile_index", "input", 3), ("in_valid", "input", 1),
    ("in_planes", "input", 352), ("in_prim_plane", "input", 88),
    ("in_format_raw", "input", 1), ("in_tile_x", "input", 11),
    ("in_tile_y", "input", 11), ("in_half", "input", 1),
    ("in_selectors", "input", 8), ("in_raw_depths", "input", 96),
    ("in_prim_depths", "input", 96), ("in_coverage", "input", 4),
    ("out_valid", "output", 1), ("out_pass", "output", 4),
    ("out_identity", "output", 4), ("scan_en", "input", 1),
    ("scan_in", "input", 2), ("scan_out", "output", 2),
]


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def write_lef(path, width, height):
    pins = [(bit, direction) for name, direction, w in PORTS for bit in bits(name, w)]
    pitch = min(0.096, (width - 2.0) / (len(pins) - 1))
    first = (width - pitch * (len(pins) - 1)) / 2
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "MACRO nzt_tile", "  CLASS BLOCK ;", "  FOREIGN nzt_tile 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    for index, (bit, direction) in enumerate(pins):
        layer, offset, grid, half = (("M5", 0.012, 0.048, 0.012) if index % 2 == 0
                                     else ("M3", 0.009, 0.036, 0.009))
        x = round((first + index * pitch - offset) / grid) * grid + offset
        use = "CLOCK" if bit == "clk" else "SIGNAL"
        lines += [f"  PIN {bit}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;",
                  "    PORT", f"      LAYER {layer} ;",
                  f"      RECT {x - half:.3f} {height - 0.4:.3f} {x + half:.3f} {height:.3f} ;",
                  "    END", f"  END {bit}"]

    # power stripes on M6, as the tile's grid would leave them
    for net, use, offset in (("VDD", "POWER", 1.0), ("VSS", "GROUND", 3.0)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M6 ;"]
        y = offset
        while y + 0.576 < height - 1.0:
            lines.append(f"      RECT 0.500 {y:.3f} {width - 0.5:.3f} {y + 0.576:.3f} ;")
            y += 5.4
        lines += ["    END", f"  END {net}"]

    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        top = height - 0.5 if layer in ("M3", "M5") else height
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {width:.3f} {top:.3f} ;"]
    lines += ["  END", "END nzt_tile", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


CORNERS = {"slow": (1.0, 0.63, 100), "typ": (0.8, 0.70, 25), "fast": (0.6, 0.77, 0)}


def write_lib(path, area, corner):
    scale, volts, degrees = CORNERS[corner]
    setup = 0.40 * PERIOD_PS * scale
    clock_to_out = 0.25 * PERIOD_PS * scale
    out = [f"library (nzt_tile_{corner}) {{", "  delay_model : table_lookup;", '  time_unit : "1ps";',
           '  voltage_unit : "1V";', '  current_unit : "1mA";', '  leakage_power_unit : "1nW";',
           "  capacitive_load_unit (1, ff);", '  pulling_resistance_unit : "1kohm";',
           "  nom_process : 1;", f"  nom_temperature : {degrees};", f"  nom_voltage : {volts};",
           f"  operating_conditions (corner) {{ process : 1; temperature : {degrees}; voltage : {volts}; }}",
           "  default_operating_conditions : corner;",
           "  input_threshold_pct_rise : 50; input_threshold_pct_fall : 50;",
           "  output_threshold_pct_rise : 50; output_threshold_pct_fall : 50;",
           "  slew_lower_threshold_pct_rise : 10; slew_upper_threshold_pct_rise : 90;",
           "  slew_lower_threshold_pct_fall : 10; slew_upper_threshold_pct_fall : 90;",
           "  default_max_transition : 320;"]
    for name, _, width in PORTS:
        if width > 1:
            out += [f"  type ({name}_type) {{ base_type : array; data_type : bit; bit_width : {width};",
                    f"    bit_from : {width - 1}; bit_to : 0; downto : true; }}"]
    out += ["  cell (nzt_tile) {", f"    area : {area:.1f};", "    is_macro_cell : true;",
            "    dont_touch : true;", "    dont_use : true;"]
    for name, direction, width in PORTS:
        if name == "clk":
            out += ["    pin (clk) { direction : input; clock : true; capacitance : 2.0; }"]
            continue
        body = [f"direction : {direction};"]
        if direction == "input":
            body += ["capacitance : 0.8;",
                     f'timing () {{ related_pin : "clk"; timing_type : setup_rising; '
                     f'rise_constraint (scalar) {{ values ("{setup:.1f}"); }} '
                     f'fall_constraint (scalar) {{ values ("{setup:.1f}"); }} }}',
                     'timing () { related_pin : "clk"; timing_type : hold_rising; '
                     'rise_constraint (scalar) { values ("5.0"); } '
                     'fall_constraint (scalar) { values ("5.0"); } }']
        else:
            body += ["max_capacitance : 40;",
                     f'timing () {{ related_pin : "clk"; timing_type : rising_edge; '
                     f'cell_rise (scalar) {{ values ("{clock_to_out:.1f}"); }} '
                     f'cell_fall (scalar) {{ values ("{clock_to_out:.1f}"); }} '
                     'rise_transition (scalar) { values ("30"); } '
                     'fall_transition (scalar) { values ("30"); } }']
        if width > 1:
            out.append(f"    bus ({name}) {{ bus_type : {name}_type; " + " ".join(body) + " }")
        else:
            out.append(f"    pin ({name}) {{ " + " ".join(body) + " }")
    out += ["  }", "}"]
    path.write_text("\n".join(out) + "\n")


def write_verilog(path):
    lines = ["module nzt_tile ("]
    decls = []
    for name, direction, width in PORTS:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        decls.append(f"  {direction} wire {vector}{name}")
    lines.append(",\n".join(decls))
    lines += [");", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--width", type=float, default=66.0)
    parser.add_argument("--height", type=float, default=66.0)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out / "nzt_tile.lef", args.width, args.height)
    for corner in ("slow", "typ", "fast"):
        write_lib(args.out / f"nzt_tile_{corner}.lib", 0.58 * args.width * args.height, corner)
    write_verilog(args.out / "nzt_tile_stub.v")


if __name__ == "__main__":
    main()
