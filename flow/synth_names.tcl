# ============================================================================
# synth_names.tcl : keep the lane register names through synthesis
# ============================================================================
# A register that drives an output port is renamed after the port when the
# hierarchy is cleaned, and the lane placement finds its registers by their
# RTL names. Flatten here, with those wires kept, so that the cleanup sees
# both names and the register's own one survives.

scratchpad -set flatten.separator .

setattr -set keep 1 w:product_re_sum w:product_re_carry w:product_im_sum w:product_im_carry
setattr -set keep 1 w:acc_re w:acc_im w:lane_out_re w:lane_out_im

flatten
