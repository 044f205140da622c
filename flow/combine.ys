# =============================================================================
# combine.ys : shell and beam core netlists joined under parmacety_top
# =============================================================================
# No optimization runs here, so every shell cell keeps its name and contents.

# The core netlist is already built for its BEAMS value
setparam -unset BEAMS parmacety_top/u_core

# The shell netlist is built with the default PHY management parameters,
# which the top passes unchanged in every full-size build
setparam -unset PHY_RESET_LOG2 -unset PHY_READY_LOG2 -unset MDIO_POLL_LOG2 parmacety_top/u_shell

hierarchy -check -top parmacety_top
flatten
delete -port parmacety_top/fe_clk_n parmacety_top/fe_data_n parmacety_top/fe_ref_n
