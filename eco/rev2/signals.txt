# Signals of the released logic that revision 2 reads
# scripts/find_nets.py finds the nets that carry each of them in the spare
# base's netlist, by simulating every net on the same random register values.

# Resets, active low, and the register port's phase
core_reset_n = pin("u_clock_reset.u_core_select.u_cell", "Y")
axil_reset_n = pin("u_clock_reset.u_axil_select.u_cell", "Y")
axil_phase = register("u_clock_reset.divider_toggle$_DFF_P_")

# A write held and performed at the next register port edge
write_perform = all_of(inverse(register("u_axil_regs.aw_ready$_SDFFE_PP1P_")), inverse(register("u_axil_regs.w_ready$_SDFFE_PP1P_")), inverse(register("u_axil_regs.b_valid$_SDFFE_PP0P_")))

# A read address held, and its low bits at 7
read_held = register("u_axil_regs.read_held$_SDFF_PP0_")
read_low_seven = all_of(register("u_axil_regs.read_addr[0]$_DFFE_PP_"), register("u_axil_regs.read_addr[1]$_DFFE_PP_"), register("u_axil_regs.read_addr[2]$_DFFE_PP_"))

# The first pixel of a tile, as the glyph matcher sees it
pixel_first = all_of(register("u_pixel_in.pix_valid$_SDFF_PP0_"), register("u_pixel_in.pix_beat[74]$_DFFE_PP_"))

# Read address 0, and the read and write addresses' clear high bits
read_zero = all_of(inverse(register("u_axil_regs.read_addr[0]$_DFFE_PP_")), inverse(register("u_axil_regs.read_addr[1]$_DFFE_PP_")), inverse(register("u_axil_regs.read_addr[2]$_DFFE_PP_")), inverse(register("u_axil_regs.read_addr[3]$_DFFE_PP_")), inverse(register("u_axil_regs.read_addr[4]$_DFFE_PP_")), inverse(register("u_axil_regs.read_addr[5]$_DFFE_PP_")), inverse(register("u_axil_regs.read_addr[6]$_DFFE_PP_")), inverse(register("u_axil_regs.read_addr[7]$_DFFE_PP_")), inverse(register("u_axil_regs.read_addr[8]$_DFFE_PP_")), inverse(register("u_axil_regs.read_addr[9]$_DFFE_PP_")))
read_clear_3456 = all_of(inverse(register("u_axil_regs.read_addr[3]$_DFFE_PP_")), inverse(register("u_axil_regs.read_addr[4]$_DFFE_PP_")), inverse(register("u_axil_regs.read_addr[5]$_DFFE_PP_")), inverse(register("u_axil_regs.read_addr[6]$_DFFE_PP_")))
read_clear_89 = all_of(inverse(register("u_axil_regs.read_addr[8]$_DFFE_PP_")), inverse(register("u_axil_regs.read_addr[9]$_DFFE_PP_")))
write_clear_89 = all_of(inverse(register("u_axil_regs.write_addr[8]$_DFFE_PP_")), inverse(register("u_axil_regs.write_addr[9]$_DFFE_PP_")))
