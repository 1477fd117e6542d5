# Written by scripts/eco_patch.py (make eco-frozen) from the patch of the ECO; do not edit.
[frozen]
start = "build/pnr/results/asap7/spm_cache/eco/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "combinational cells of the release 1.1 layout whose function the release 1.2 RTL changes: the patch replaces them and nothing else loads their outputs; registers whose clock edge the release 1.2 RTL changes: each keeps its place and its data logic and moves onto a new clock inverter that joins its own leaf; those inverters, which the clock tree counts as added"
except = [
  "_59644_",  # replaced
  "_59645_",  # replaced
  "_59646_",  # replaced
  "_59647_",  # replaced
  "_59649_",  # replaced
  "_59650_",  # replaced
  "_60139_",  # replaced
  "_60140_",  # replaced
  "_60141_",  # replaced
  "_60142_",  # replaced
  "eco_cell_571",  # replaced
  "eco_cell_572",  # replaced
  "eco_cell_573",  # replaced
  "eco_cell_575",  # replaced
  "eco_cell_576",  # replaced
  "eco_cell_577",  # replaced
  "u_tap.instruction[0]$_DFFE_PN1P_",  # clock edge: on eco_clock_cell_2 from clknet_leaf_3_tck
  "u_tap.instruction[1]$_DFFE_PN0P_",  # clock edge: on eco_clock_cell_1 from clknet_leaf_1_tck
  "u_tap.instruction[2]$_DFFE_PN0P_",  # clock edge: on eco_clock_cell_1 from clknet_leaf_1_tck
  "u_tap.instruction[3]$_DFFE_PN0P_",  # clock edge: on eco_clock_cell_1 from clknet_leaf_1_tck
  "u_tap.start$_DFFE_PN0P_",  # clock edge: on eco_clock_cell_1 from clknet_leaf_1_tck
  "eco_clock_cell_1",  # clock inverter on clknet_leaf_1_tck for 4 of these registers
  "eco_clock_cell_2",  # clock inverter on clknet_leaf_3_tck for 1 of these registers
]
