# =============================================================================
# combine.ys : shell and beam core netlists joined under parmacety_top
# =============================================================================
# No optimization runs here, so every shell cell keeps its name and contents.

# The core netlist is already built for its BEAMS value
setparam -unset BEAMS parmacety_top/u_core

hierarchy -check -top parmacety_top
flatten
delete -port parmacety_top/fe_clk_n parmacety_top/fe_data_n parmacety_top/fe_ref_n
