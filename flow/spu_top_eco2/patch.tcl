# ECO 2 PATCH
# The read multiplexer's change, in spare functions: STATUS[15:8] takes each link's sampled enable ANDed with
# aligned, and ID's low byte becomes 0x12. Each gate is {name function {pin signal ...} output ?place?}.
# A signal is a patch net or one of:
#   QN:FLOP   the flop's output, the complement of its register
#   D:FLOP    the net that fed the flop's D pin in the base layout
#   DX:FLOP   the input of the inverter that drove that D pin, through buffers
#   FN:NAME   an existing net that computes NAME of functions.py (FN!:NAME its complement)
# An output >D:FLOP takes that flop's D pin over. A gate stands at its place signal's pin if it names one.
#
# The old paths into the read data flops have 27 to 140 ps of setup slack at SS and the address flops 26 to 50
# ps, so the patch loads neither: the decode comes from existing nets, and a gate that takes a D pin over is
# the only new gate on the old path. Where an inverter drove the pin, the new gate takes the inverter's input
# and inverts itself, so it replaces the inverter (and any buffers after it) on the path; the inverter's input
# moves to a tie, and the inverter and buffers are left driving nothing.
proc eco2_flop {register} { return "u_apb_regs.$register\$_DFF_P_" }
set aligned_flop {u_timebase.aligned$_DFFE_PP_}

# DECODE
set patch [list \
  [list status_keep or2 [list A FN!:status_read B QN:$aligned_flop] status_aligned_n] \
  [list status_take nor2 [list A FN!:status_read B QN:$aligned_flop] status_aligned] \
]

# STATUS[15:8]
# new D = old D, or a STATUS read while aligned with the link's sampled enable set. Behind an inverter (old D =
# not X) that is OAI21(status_aligned_n, QN of the enable, X); behind a buffer it is AO22 with A2 on its
# tie-high, fed through an inverter at the register block. The links sit 300 um south of the register block,
# so each enable leaves its link through a spare BUFx4 and is repeated by a spare buffer on the way. A BUFx2 or
# an inverter alone over that distance gave slews up to 0.66 ns against 0.32, and a BUFx4 alone 0.32.
set inverted_bits {8 9 11 12 14 15}
for {set link 0} {$link < 8} {incr link} {
  set bit [expr {8 + $link}]
  set flop [eco2_flop read_data\[$bit\]]
  set enable u_link$link.enabled\$_DFFE_PP_
  lappend patch [list enable_$link buf_4 [list A QN:$enable] enable_${link}_out QN:$enable]
  lappend patch [list enable_${link}_repeat buf [list A enable_${link}_out] enable_${link}_n]
  if {$bit in $inverted_bits} {
    lappend patch [list status_$link oai21 [list A1 status_aligned_n A2 enable_${link}_n B DX:$flop] >D:$flop]
  } else {
    lappend patch [list enabled_$link inv [list A enable_${link}_n] enable_$link D:$flop]
    lappend patch [list status_$link ao22 [list A1 D:$flop B1 status_aligned B2 enable_$link] >D:$flop]
  }
}

# ID
# Bit 0 clears on an ID read and bits 1 and 4 set. Behind an inverter (old D = not X) these are NOR2(X, id_read)
# and NAND2(X, not id_read); behind a buffer, OR2(old D, id_read).
lappend patch [list id_0 nor2 [list A FN:id_read B DX:[eco2_flop read_data\[0\]]] >D:[eco2_flop read_data\[0\]]]
lappend patch [list id_1 nand2 [list A FN!:id_read B DX:[eco2_flop read_data\[1\]]] >D:[eco2_flop read_data\[1\]]]
lappend patch [list id_4 or2 [list A D:[eco2_flop read_data\[4\]] B FN:id_read] >D:[eco2_flop read_data\[4\]]]
