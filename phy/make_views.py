#!/usr/bin/env python3
"""Write the LEF and Liberty views of the two PHY black boxes.

Run from the project's root: python3 phy/make_views.py
"""

from pathlib import Path

HERE = Path(__file__).resolve().parent

DEPTH = 250.0
LENGTH = 1400.0
TRACK_Y = 0.42
PIN_PITCH = 24 * TRACK_Y
PIN_DEPTH = 1.0
PIN_WIDTH = 0.2
ANALOG_PITCH = 40 * TRACK_Y
ANALOG_WIDTH = 2.0

# What each core-side pin must present to the antenna check, as a requirement
# on the PHY layouts: an input drives at least the gate of an sg13g2_buf_2,
# and an output is driven by at least the diffusion of one.
GATE_AREA = 0.2132
DIFF_AREA = 0.7068

# the cell side faces east at R0: west PHY at R0, east PHY at R180

# The PHY stands in the pad ring, so it carries the ring's supply rails from
# one end to the other, at the depths that the kit's pad cells have them
# (measured from the bond edge of a 180 um pad, whose inner edge lines up
# with the PHY's). The core supply reaches the PHY from the core ring instead,
# over TopMetal1 stripes along the cell side. These stop short of the PHY's
# ends, where the pad ring's own VDD and VSS rails on TopMetal1 abut it at
# other depths.
PAD_DEPTH = 180.0
RING_RAILS = {
    "iovss": {layer: [(7.0, 32.5), (34.5, 60.0), (126.0, 134.0)]
              for layer in ("Metal3", "Metal4", "Metal5", "TopMetal1")},
    "iovdd": {layer: [(66.0, 91.5), (93.5, 119.0)] for layer in ("Metal3", "Metal4", "Metal5", "TopMetal1")},
}
RING_RAILS["iovss"]["TopMetal2"] = [(8.5, 31.0), (36.0, 58.5), (127.5, 132.5)]
RING_RAILS["iovdd"]["TopMetal2"] = [(67.5, 90.0), (95.0, 117.5)]
CORE_STRIPES = {"VSS": DEPTH - 22.0, "VDD": DEPTH - 11.0}
CORE_STRIPE_WIDTH = 8.0
CORE_STRIPE_INSET = 5.0
USE = {"iovss": "GROUND", "iovdd": "POWER", "VSS": "GROUND", "VDD": "POWER"}
CORNERS = {
    "slow_1p08V_125C": {"voltage": 1.08, "temperature": 125, "scale": 1.0},
    "typ_1p20V_25C": {"voltage": 1.20, "temperature": 25, "scale": 0.66},
    "fast_1p32V_m40C": {"voltage": 1.32, "temperature": -40, "scale": 0.45},
}

LOADS = (0.005, 0.02, 0.05, 0.1, 0.2)


def bits(name, width):
    return [f"{name}[{i}]" for i in range(width)] if width > 1 else [name]


PHYS = {
    "hsb_rx_phy": {
        "analog": bits("hdmi_clk_p", 1) + bits("hdmi_clk_n", 1) + bits("hdmi_d_p", 3) + bits("hdmi_d_n", 3),
        "analog_dir": "INPUT",
        "core": bits("rx_enable", 1) + bits("rx_char", 60)[:30] + bits("char_clk", 1) + bits("rx_clk", 1)
        + bits("rx_char", 60)[30:] + bits("rx_locked", 1),
        "inputs": {"rx_clk", "rx_enable"},
    },
    "hsb_ser_phy": {
        "analog": ["link_p", "link_n"],
        "analog_dir": "OUTPUT",
        "core": bits("tx_enable", 1) + bits("link_up", 1) + bits("tx_data", 64)[:32] + ["tx_clk", "tx_valid", "tx_ready"]
        + bits("tx_data", 64)[32:],
        "inputs": {"tx_clk", "tx_valid", "tx_enable"} | set(bits("tx_data", 64)),
    },
}


def snap(value, grid=0.005):
    return round(round(value / grid) * grid, 3)


def lef(name, phy):
    core = phy["core"]
    first = round((LENGTH / 2 - (len(core) - 1) * PIN_PITCH / 2) / TRACK_Y) * TRACK_Y
    lines = [
        f"# {name}: abstract view, written by phy/make_views.py",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {name}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {name} 0 0 ;",
        f"  SIZE {DEPTH:.3f} BY {LENGTH:.3f} ;",
        "  SYMMETRY X Y R90 ;",
    ]
    for index, pin in enumerate(core):
        y = snap(first + index * PIN_PITCH)
        direction = "INPUT" if pin.split("[")[0] in phy["inputs"] or pin in phy["inputs"] else "OUTPUT"
        lines += [
            f"  PIN {pin}",
            f"    DIRECTION {direction} ;",
            "    USE CLOCK ;" if pin in ("rx_clk", "tx_clk", "char_clk") else "    USE SIGNAL ;",
            "    ANTENNAMODEL OXIDE1 ;" if direction == "INPUT" else f"    ANTENNADIFFAREA {DIFF_AREA} LAYER Metal3 ;",
            *([f"    ANTENNAGATEAREA {GATE_AREA} LAYER Metal3 ;"] if direction == "INPUT" else []),
            "    PORT",
            "      LAYER Metal3 ;",
            f"        RECT {DEPTH - PIN_DEPTH:.3f} {snap(y - PIN_WIDTH / 2):.3f} {DEPTH:.3f} {snap(y + PIN_WIDTH / 2):.3f} ;",
            "    END",
            f"  END {pin}",
        ]
    analog = phy["analog"]
    first = round((LENGTH / 2 - (len(analog) - 1) * ANALOG_PITCH / 2) / TRACK_Y) * TRACK_Y
    for index, pin in enumerate(analog):
        y = snap(first + index * ANALOG_PITCH)
        lines += [
            f"  PIN {pin}",
            f"    DIRECTION {phy['analog_dir']} ;",
            "    USE ANALOG ;",
            "    PORT",
            "      LAYER Metal3 ;",
            f"        RECT 0.000 {snap(y - ANALOG_WIDTH / 2):.3f} {ANALOG_WIDTH:.3f} {snap(y + ANALOG_WIDTH / 2):.3f} ;",
            "    END",
            f"  END {pin}",
        ]
    offset = DEPTH - PAD_DEPTH
    rails = {pin: {layer: [(offset + low, offset + high) for low, high in spans] for layer, spans in layers.items()}
             for pin, layers in RING_RAILS.items()}
    for pin, left in CORE_STRIPES.items():
        rails[pin] = {"TopMetal1": [(left, left + CORE_STRIPE_WIDTH)]}
    for pin, layers in rails.items():
        inset = CORE_STRIPE_INSET if pin in CORE_STRIPES else 0.0
        lines += [f"  PIN {pin}", "    DIRECTION INOUT ;", f"    USE {USE[pin]} ;"]
        for layer, spans in layers.items():
            for low, high in spans:
                lines += [
                    "    PORT",
                    f"      LAYER {layer} ;",
                    f"        RECT {low:.3f} {inset:.3f} {high:.3f} {LENGTH - inset:.3f} ;",
                    "    END",
                ]
        lines += [f"  END {pin}"]

    # Obstructions everywhere but on the rails, at the pins, and on TopMetal1
    # at the cell side, where the flow's straps reach the core stripes and the
    # core ring passes close by. TopMetal2 carries the IO rails alone and gets
    # no obstruction, whose corners would meet the pad fillers' at the ends.
    cell_side = (min(CORE_STRIPES.values()) - 4.0, DEPTH)
    free = {"Metal3": [(0.0, ANALOG_WIDTH + 1.0), (DEPTH - PIN_DEPTH - 1.0, DEPTH)],
            "TopMetal1": [cell_side]}
    for layers in rails.values():
        for layer, spans in layers.items():
            free.setdefault(layer, []).extend(spans)
    lines += ["  OBS"]
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        edge = 0.0
        for low, high in sorted(free.get(layer, [])) + [(DEPTH, DEPTH)]:
            if low > edge:
                lines += [f"    LAYER {layer} ;", f"      RECT {edge:.3f} 0.000 {low:.3f} {LENGTH:.3f} ;"]
            edge = max(edge, high)
    lines += [
        "  END",
        f"END {name}",
        "",
        "END LIBRARY",
        "",
    ]
    return "\n".join(lines)


def table(values):
    return ", ".join(f"{value:.4f}" for value in values)


def output_arc(related, delay, scale):
    # delay at the largest load is the limit; lighter loads come in under it
    slope = 0.6
    delays = [scale * (delay - slope * (LOADS[-1] - load)) for load in LOADS]
    slews = [scale * (0.08 + 1.5 * load) for load in LOADS]
    body = [
        "      timing () {",
        f'        related_pin : "{related}";',
        "        timing_type : rising_edge;",
        "        timing_sense : non_unate;",
    ]
    for kind, values in (("cell_rise", delays), ("cell_fall", delays), ("rise_transition", slews), ("fall_transition", slews)):
        body += [
            f"        {kind} (phy_load) {{",
            f'          values ("{table(values)}");',
            "        }",
        ]
    body.append("      }")
    return body


def input_checks(related, setup, hold):
    body = []
    for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
        body += [
            "      timing () {",
            f'        related_pin : "{related}";',
            f"        timing_type : {kind};",
            "        rise_constraint (scalar) {",
            f'          values ("{value:.4f}");',
            "        }",
            "        fall_constraint (scalar) {",
            f'          values ("{value:.4f}");',
            "        }",
            "      }",
        ]
    return body


def liberty(name, corner, figures):
    scale = figures["scale"]
    lines = [
        f"/* {name} at {corner}: black-box timing view, written by phy/make_views.py */",
        f"library ({name}_{corner}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ns";',
        '  voltage_unit : "1V";',
        '  current_unit : "1uA";',
        "  capacitive_load_unit (1,pf);",
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  nom_process : 1;",
        f"  nom_temperature : {figures['temperature']};",
        f"  nom_voltage : {figures['voltage']:.2f};",
        f"  operating_conditions ({corner}) {{",
        "    process : 1;",
        f"    temperature : {figures['temperature']};",
        f"    voltage : {figures['voltage']:.2f};",
        "  }",
        f"  default_operating_conditions : {corner};",
        f"  voltage_map (VDD, {figures['voltage']:.2f});",
        "  voltage_map (VSS, 0.00);",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 20;",
        "  slew_lower_threshold_pct_fall : 20;",
        "  slew_upper_threshold_pct_rise : 80;",
        "  slew_upper_threshold_pct_fall : 80;",
        "  default_max_transition : 1.0;",
        "  lu_table_template (phy_load) {",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1 ("{table(LOADS)}");',
        "  }",
        "  type (bus60) { base_type : array; data_type : bit; bit_width : 60; bit_from : 59; bit_to : 0; downto : true; }",
        "  type (bus64) { base_type : array; data_type : bit; bit_width : 64; bit_from : 63; bit_to : 0; downto : true; }",
        "  type (bus3) { base_type : array; data_type : bit; bit_width : 3; bit_from : 2; bit_to : 0; downto : true; }",
        f"  cell ({name}) {{",
        f"    area : {DEPTH * LENGTH:.1f};",
        "    dont_touch : true;",
        "    dont_use : true;",
        "    interface_timing : true;",
        "    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }",
        "    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }",
    ]

    def plain_pin(pin, direction, extra=()):
        return [f"    pin ({pin}) {{", f"      direction : {direction};", *extra, "    }"]

    input_cap = ["      capacitance : 0.005;", '      related_power_pin : "VDD";', '      related_ground_pin : "VSS";']
    output_cap = ["      max_capacitance : 0.2;", '      related_power_pin : "VDD";', '      related_ground_pin : "VSS";']
    clock_pin = ["      clock : true;", "      capacitance : 0.010;", '      related_power_pin : "VDD";', '      related_ground_pin : "VSS";']

    if name == "hsb_rx_phy":
        for pin in ("hdmi_clk_p", "hdmi_clk_n"):
            lines += plain_pin(pin, "input", ["      capacitance : 0.0;"])
        for bus in ("hdmi_d_p", "hdmi_d_n"):
            lines += [f"    bus ({bus}) {{", "      bus_type : bus3;", "      direction : input;", "      capacitance : 0.0;", "    }"]
        lines += plain_pin("char_clk", "output", output_cap)
        lines += plain_pin("rx_clk", "input", clock_pin)
        lines += plain_pin("rx_enable", "input", input_cap)
        # the lock status changes after an rx_clk edge; the arc gives the
        # asynchronous-input constraints on it a start point
        lines += plain_pin("rx_locked", "output", output_cap + output_arc("rx_clk", 3.313, scale))
        lines += ["    bus (rx_char) {", "      bus_type : bus60;", "      direction : output;", *output_cap]
        lines += output_arc("rx_clk", 3.313, scale)
        lines += ["    }"]
    else:
        lines += plain_pin("tx_clk", "input", clock_pin)
        lines += ["    bus (tx_data) {", "      bus_type : bus64;", "      direction : input;", *input_cap]
        lines += input_checks("tx_clk", 2.604 * scale, 0.05)
        lines += ["    }"]
        lines += plain_pin("tx_valid", "input", input_cap + input_checks("tx_clk", 2.604 * scale, 0.05))
        lines += plain_pin("tx_ready", "output", output_cap + output_arc("tx_clk", 2.604, scale))
        lines += plain_pin("tx_enable", "input", input_cap)
        lines += plain_pin("link_up", "output", output_cap + output_arc("tx_clk", 2.604, scale))
        for pin in ("link_p", "link_n"):
            lines += plain_pin(pin, "output")
    lines += ["  }", "}", ""]
    return "\n".join(lines)


def main():
    for name, phy in PHYS.items():
        (HERE / f"{name}.lef").write_text(lef(name, phy))
        for corner, figures in CORNERS.items():
            (HERE / f"{name}_{corner}.lib").write_text(liberty(name, corner, figures))


if __name__ == "__main__":
    main()
