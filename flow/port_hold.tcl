# PORT HOLD
# Input ports count from the mean register arrival, and a port's first register can be clocked 30 ps after it,
# so these paths hold the least margin at FF, and routing and extraction took up to 10 ps more from them.
# One more hold pass repairs them to a wider margin, with the hold checks from registers set aside meanwhile.
set registers [all_registers]
set_false_path -hold -from $registers
repair_timing -hold -hold_margin $env(PORT_HOLD_MARGIN)
unset_path_exceptions -hold -from $registers
