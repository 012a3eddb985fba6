# SPARE CELLS AS ECO TARGETS
SPARE_MASTERS = $(foreach entry,$(SPARE_GROUP),$(firstword $(subst :, ,$(entry)))) $(SPARE_TIE) $(SPARE_FLOP)
SPARE_INVERTER = INVx1_ASAP7_75t_R
SPARE_BUFFER = BUFx4_ASAP7_75t_R
SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R

# ECO SYNTHESIS
# The patched RTL maps onto the spares' logic masters, with a plain flop for the spare scan flop.
# The clock gate is the wrapper's own cell, which the RTL instantiates.
ECO_MAP_CELLS = $(filter-out $(SPARE_FLOP),$(SPARE_MASTERS)) DFFHQNx1_ASAP7_75t_R ICGx1_ASAP7_75t_R

# ECO MAPPING
# Each revision bit is one tie cell, which a metal change swaps for the other value.
ECO_PROGRAMMABLE = u_apb\.u_revision\.(g_bit\[\d+\])\.g_(?:high|low)\.u_tie
