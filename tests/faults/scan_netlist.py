#!/usr/bin/env python3
import argparse

PORTS = (
    ("input", 1, "clk"), ("input", 1, "rst_n"), ("input", 1, "hclk"), ("input", 1, "hresetn"),
    ("input", 1, "scan_en"), ("input", 1, "test_mode"), ("input", 16, "scan_in"), ("output", 16, "scan_out"),
    ("input", 1, "lr_valid"), ("input", 7, "lr_line_id"), ("input", 512, "lr_data"), ("input", 1, "lr_idle"),
    ("output", 1, "lr_ready"),
    ("input", 1, "el_valid"), ("input", 7, "el_line_id"), ("input", 3, "el_vector_id"), ("input", 1, "el_last"),
    ("input", 16, "el_rec_valid"), ("input", 128, "el_rec_index"), ("input", 64, "el_rec_offset"),
    ("input", 16, "el_rec_size"), ("output", 1, "el_ready"),
    ("output", 1, "dr_valid"), ("output", 1024, "dr_data"), ("output", 16, "dr_elem_valid"),
    ("output", 3, "dr_vector_id"), ("output", 4, "dr_group"), ("input", 1, "dr_ready"),
    ("output", 1, "lf_valid"), ("output", 7, "lf_line_id"), ("output", 1, "vd_valid"), ("output", 3, "vd_vector_id"),
    ("input", 1, "ahb_hsel"), ("input", 32, "ahb_haddr"), ("input", 2, "ahb_htrans"), ("input", 1, "ahb_hwrite"),
    ("input", 3, "ahb_hsize"), ("input", 3, "ahb_hburst"), ("input", 4, "ahb_hprot"), ("input", 32, "ahb_hwdata"),
    ("input", 1, "ahb_hready"), ("output", 1, "ahb_hreadyout"), ("output", 32, "ahb_hrdata"),
    ("output", 1, "ahb_hresp"),
)


def netlist(fault=None):
    lines = ["module choshi_grc (%s);" % ", ".join(name for _, _, name in PORTS)]
    for direction, width, name in PORTS:
        lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", name))
    body = []
    body.append("  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clock_tree));")
    test_enable = "1'b0" if fault == "gated" else "scan_en"
    body.append("  ICGx1_ASAP7_75t_SL clock_gate (.CLK(clock_tree), .ENA(1'b0), .SE(%s), .GCLK(gated_clock));"
                % test_enable)
    body.append("  TAPCELL_ASAP7_75t_R tap_0 ();")
    wires = ["clock_tree", "gated_clock"]
    for chain in range(16):
        count = 2 if chain == 15 else 3 + chain % 3
        clock = "hclk" if chain == 15 else ("gated_clock" if chain >= 8 else "clock_tree")
        previous = "scan_in[%d]" % chain
        for stage in range(count):
            flop = "\\u_chain_%d/flop_reg[%d] " % (chain, stage)
            if chain == 2 and stage == 1:
                body.append("  BUFx2_ASAP7_75t_L scan_buffer (.A(%s), .Y(scan_buffered));" % previous)
                wires.append("scan_buffered")
                previous = "scan_buffered"
            output = "chain_%d_q%d" % (chain, stage)
            wires.append(output)
            body.append("  SDFHx%d_ASAP7_75t_R %s(.CLK(%s), .D(1'b0), .SE(scan_en), .SI(%s), .QN(%s));"
                        % (1 + stage % 2, flop, clock, previous, output))
            previous = output
        if chain == 5:
            body.append("  INVx1_ASAP7_75t_R scan_inverter (.A(%s), .Y(scan_inverted));" % previous)
            wires.append("scan_inverted")
            previous = "scan_inverted"
        body.append("  assign scan_out[%d] = %s;" % (chain, previous))
    lines += ["  wire %s;" % wire for wire in wires]
    lines += body
    for direction, width, name in PORTS:
        if direction == "output" and name != "scan_out":
            lines.append("  assign %s = %d'b0;" % (name, width))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="a small stitched netlist for the scan shift bench")
    parser.add_argument("--fault", choices=("gated",))
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.output, "w") as handle:
        handle.write(netlist(arguments.fault))


if __name__ == "__main__":
    main()
