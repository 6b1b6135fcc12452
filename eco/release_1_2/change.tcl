# release 1.2 on the release 1.1 base
# Applied by flow/eco_metal.tcl with 'make eco-metal'. Each new cell takes the nearest free spare of its kind, and no cell is placed, moved or removed.

# version field reads 3
# Bit 0 of the version is taken from its spare high tie in place of the low one.
spare version_bit0 high
drive {u_apb_regs.g_version\[0\].u_tie.g_low.u_cell/L} {cell version_bit0 H}

# error flag
# error_seen <= !apb_rst & (pready & pslverr | error_seen & !clear), with
# clear = pready & penable & pwrite & local_access & paddr[2] & pwdata[1].
# The spare flop has only QN, so the flag is read through an inverter. The
# APB inputs are taken after their hold and input buffers, and local_access
# is the existing decode of paddr[13:3] == 0.
spare error_flop flop
spare clear_ready nand2
spare clear_write nand2
spare clear_data nand2
spare clear_control nor2
spare clear_data_high inv
spare error_hold aoi21
spare error_set aoi21
spare error_next nor2
spare error_read inv

connect clear_ready A {pin output322/A}
connect clear_ready B {pin input189/Y}
connect clear_write A {pin input219/Y}
connect clear_write B {pin _57998_/Y}
connect clear_data A {pin input181/Y}
connect clear_data B {pin input202/Y}
connect clear_control A {cell clear_ready Y}
connect clear_control B {cell clear_write Y}
connect clear_data_high A {cell clear_data Y}

# hold = !(clear | !error_seen)
connect error_hold A1 {cell clear_control Y}
connect error_hold A2 {cell clear_data_high Y}
connect error_hold B {cell error_flop QN}

# set = pready & pslverr, from the inverters ahead of the output buffers
connect error_set A1 {pin output322/A}
connect error_set A2 {pin output323/A}
connect error_set B {cell error_hold Y}
connect error_next A {net apb_rst}
connect error_next B {cell error_set Y}

connect error_flop CLK {pin u_apb_regs.apb_pready$_SDFF_PP0_/CLK}
connect error_read A {cell error_flop QN}

# BRIDGE[1] reads the flag in place of its spare low tie
drive {u_apb_regs.g_bridge_spare\[1\].u_tie.g_low.u_cell/L} {cell error_read Y}

# scan multiplexer
# The flop joins chain 0 between u_bridge.req_addr_held[10] and
# u_apb_regs.apb_pready, both on apb_clk: D = scan_en ? previous : next.
spare scan_select ao22
spare scan_enable_low inv
connect scan_enable_low A {pin u_apb_regs.apb_pready$_SDFF_PP0_/SE}
connect scan_select A1 {pin u_apb_regs.apb_pready$_SDFF_PP0_/SE}
connect scan_select A2 {pin u_apb_regs.apb_pready$_SDFF_PP0_/SI}
connect scan_select B1 {cell scan_enable_low Y}
connect scan_select B2 {cell error_next Y}
connect error_flop D {cell scan_select Y}
feed {u_apb_regs.apb_pready$_SDFF_PP0_/SI} {cell error_flop QN}
scan error_flop before {u_apb_regs.apb_pready$_SDFF_PP0_}
