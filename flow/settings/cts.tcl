# Clock tree stage

# Clock wires are estimated on M5, which the tree's upper nets take: the platform's
# default of 51 ohm/um is about 2.5 times M5's and overstates insertion delay.
set clock_wire_layer M5

# Integer-drive RVT buffers only, so the tree stays on the restricted list and off
# the SLVT count.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R

# buffer at each switching port, the drive the constraints assume outside; the ECO
# round takes those with setup slack to spare down to BUFx2
set port_buffer BUFx4_ASAP7_75t_R

# scan enable tree: a grid of buffers over the core, about 23 um square, under one
# buffer for each column
set scan_enable_columns 12
set scan_enable_rows 8
set scan_enable_buffer BUFx12f_ASAP7_75t_R
set scan_enable_root_buffer BUFx16f_ASAP7_75t_R

# Macro clock pins hang on the register tree this far ahead of the mean register
# arrival (ps), through one buffer each, which helps their read paths and input hold.
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_R
set macro_clock_offset 20
set macro_clock_tolerance 15
set macro_clock_reach 20.0
# Fed from the leaf buffer's input net, a macro came 30 to 70 ps after the registers
# at the slow corner, as its buffer into 25 fF is slow there, so the feed is taken
# one level higher.
set macro_clock_climb 1
set macro_clock_pad_buffer BUFx2_ASAP7_75t_R

# repair margins (ps); the macros' inputs need about 50 ps of hold at every corner,
# which Liberty gives, and the margin covers extraction against estimates. Setup is
# repaired well past the target here, since routing took 10 to 30 ps back and the
# ECO round spends what is left over on threshold recovery.
set setup_margin 25
set hold_margin 12

# On the routed layout every macro clock must still arrive ahead of the mean register
# arrival, by at most this much (ps) at either corner; the clock report holds it.
set macro_offset_min 0
set macro_offset_max 50
