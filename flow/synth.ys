# =============================================================================
# synth.ys : synthesis of parmacety_top for the LFE5U-85F
# =============================================================================

synth_ecp5 -top parmacety_top -nowidelut -run :coarse

# The LVDS buffer on each true pin drives its pair, so the complementary legs
# leave the netlist before mapping.
proc
flatten
delete -port parmacety_top/fe_clk_n parmacety_top/fe_data_n parmacety_top/fe_ref_n
opt_clean

synth_ecp5 -top parmacety_top -nowidelut -run coarse:
