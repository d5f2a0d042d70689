#!/usr/bin/env python3
# ==============================================================================
# make_fixture.py   Small dump of both timers for the breakdown self-test
# ==============================================================================

import pathlib

FOLDER = pathlib.Path(__file__).parent / "fixture"
NOTE = "written by tests/power/make_fixture.py"

# A tap, a leaf buffer, a clock gate, four registers on clk, gated clk and
# hclk, logic with a repair buffer, an SRAM and a filler
DUMP = """annotated	6
master	clkbuf_0	CORE
master	clock_buffer_tap	CORE
master	u_inner.state_reg	CORE
master	u_inner.next	CORE
master	u_ctrl.flag_reg	CORE
master	u_ctrl.u_icg.u_gate	CORE
master	u_ctrl.word_reg	CORE
master	u_ahb.ready_reg	CORE
master	u_xbar.u_macro	BLOCK
master	rebuffer1	CORE
master	FILLER_0_0	CORE_SPACER
instance	clock_buffer_tap	sg13g2_buf_16	cell	2.0e-4	1.0e-4	1.0e-9
pin	clock_buffer_tap	A	input	clk
pin	clock_buffer_tap	X	output	clock_tap
instance	clkbuf_0	sg13g2_buf_8	cell	1.0e-4	1.0e-4	1.0e-9
pin	clkbuf_0	A	input	clock_tap
pin	clkbuf_0	X	output	clock_leaf
instance	u_inner.state_reg	sg13g2_sdfrbpq_1	register	3.0e-4	2.0e-5	2.0e-9
pin	u_inner.state_reg	CLK	clock	clock_leaf
pin	u_inner.state_reg	D	input	u_inner.state_next
pin	u_inner.state_reg	Q	output	u_inner.state
instance	u_inner.next	sg13g2_inv_1	cell	1.0e-6	2.0e-6	1.0e-10
pin	u_inner.next	A	input	u_inner.state
pin	u_inner.next	Y	output	rebuffer_net
instance	rebuffer1	sg13g2_buf_1	cell	1.0e-6	1.0e-6	1.0e-10
pin	rebuffer1	A	input	rebuffer_net
pin	rebuffer1	X	output	u_inner.state_next
instance	u_ctrl.u_icg.u_gate	sg13g2_slgcp_1	cell	2.0e-6	1.0e-6	1.0e-10
pin	u_ctrl.u_icg.u_gate	CLK	input	clock_leaf
pin	u_ctrl.u_icg.u_gate	GATE	input	u_ctrl.flag
pin	u_ctrl.u_icg.u_gate	SCE	input	scan_en
pin	u_ctrl.u_icg.u_gate	GCLK	output	u_ctrl.word_clk
instance	u_ctrl.flag_reg	sg13g2_sdfrbpq_1	register	2.5e-4	1.0e-5	2.0e-9
pin	u_ctrl.flag_reg	CLK	clock	clock_leaf
pin	u_ctrl.flag_reg	D	input	u_inner.state
pin	u_ctrl.flag_reg	Q	output	u_ctrl.flag
instance	u_ctrl.word_reg	sg13g2_sdfrbpq_1	register	1.0e-5	0.0	2.0e-9
pin	u_ctrl.word_reg	CLK	clock	u_ctrl.word_clk
pin	u_ctrl.word_reg	D	input	u_ctrl.flag
pin	u_ctrl.word_reg	Q	output	u_ctrl.word
instance	u_ahb.ready_reg	sg13g2_sdfrbpq_1	register	1.0e-4	5.0e-6	2.0e-9
pin	u_ahb.ready_reg	CLK	clock	hclk
pin	u_ahb.ready_reg	D	input	u_ctrl.word
pin	u_ahb.ready_reg	Q	output	ahb_hreadyout
instance	u_xbar.u_macro	RM_IHPSG13_2P_512x16_c2_bm_bist	register	4.0e-3	0.0	1.0e-7
pin	u_xbar.u_macro	A_CLK	clock	clock_tap
instance	FILLER_0_0	sg13g2_fill_1	cell	0.0	0.0	0.0
port	clk	input	clk
port	hclk	input	hclk
port	scan_en	input	scan_en
port	ahb_hreadyout	output	ahb_hreadyout
clock_only	u_inner.state_reg	2.0e-4	0.0	2.0e-9
clock_only	u_ctrl.flag_reg	2.0e-4	0.0	2.0e-9
clock_only	u_ctrl.word_reg	1.0e-6	0.0	2.0e-9
clock_only	u_ahb.ready_reg	9.0e-5	0.0	2.0e-9
clock_only	u_xbar.u_macro	3.9e-3	0.0	1.0e-7
end
"""


def report(path, groups):
    total = [sum(values[index] for values in groups.values()) for index in range(3)]
    with open(path, "w") as file:
        file.write(f"# {NOTE}\n")
        file.write("Group                  Internal  Switching    Leakage      Total\n")
        for name, values in list(groups.items()) + [("Pad", (0.0, 0.0, 0.0)), ("Total", total)]:
            file.write(f"{name:20s} {values[0]:.9e} {values[1]:.9e} {values[2]:.9e} {sum(values):.9e}\n")


def main():
    FOLDER.mkdir(exist_ok=True)
    (FOLDER / "openroad.tsv").write_text(DUMP)

    # The other timer counts one register's clock pin at 0.1 mW less
    other = DUMP.replace("u_ctrl.flag_reg\tsg13g2_sdfrbpq_1\tregister\t2.5e-4",
                         "u_ctrl.flag_reg\tsg13g2_sdfrbpq_1\tregister\t1.5e-4")
    other = other.replace("clock_only\tu_ctrl.flag_reg\t2.0e-4", "clock_only\tu_ctrl.flag_reg\t1.0e-4")
    (FOLDER / "router.tsv").write_text(other)

    combinational = (2.0e-6, 3.0e-6, 2.0e-10)
    clock = (3.02e-4, 2.01e-4, 2.1e-9)
    macro = (4.0e-3, 0.0, 1.0e-7)
    report(FOLDER / "openroad.tsv.report",
           {"Sequential": (6.6e-4, 3.5e-5, 8.0e-9), "Combinational": combinational, "Clock": clock, "Macro": macro})
    report(FOLDER / "router.tsv.report",
           {"Sequential": (5.6e-4, 3.5e-5, 8.0e-9), "Combinational": combinational, "Clock": clock, "Macro": macro})

    with open(FOLDER / "activity.tcl", "w") as file:
        file.write(f"# {NOTE}\n")
        for pin, density, duty in (("u_inner.state_reg.CLK", 2.4e8, 0.5), ("u_ctrl.flag_reg.CLK", 2.4e8, 0.5),
                                   ("u_ctrl.word_reg.CLK", 1.2e6, 0.001), ("u_ahb.ready_reg.CLK", 1.2e8, 0.5),
                                   ("u_inner.state_reg.D", 6e7, 0.5)):
            file.write(f'set "::so::activity({pin})" {{{density:g} {duty:g}}}\n')

    with open(FOLDER / "busy.log", "w") as file:
        file.write(f"# {NOTE}\nBENCH PASS\n")
        for counter, cycles in (("cycles", 1000), ("hclk_cycles", 500), ("u_ctrl.running", 1000),
                                ("u_in.receiving", 40), ("u_fstore.access", 300), ("u_inner.pass", 330),
                                ("u_xbar.access", 970), ("u_outer.pass", 650), ("u_out.pending", 3),
                                ("u_ahb.transfer", 1)):
            file.write(f"BUSY {counter} {cycles}\n")


if __name__ == "__main__":
    main()
