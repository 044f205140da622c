# =============================================================================
# synth_shell.ys : synthesis of the shell alone, the same for both variants
# =============================================================================

synth_ecp5 -top shell -nowidelut -run :coarse

# The LVDS buffer on the true pin drives the sample reference pair, so the
# inverted leg loses its driver here and its port is removed at the top.
proc
flatten
cd shell
connect -unset fe_ref_n
cd ..
opt_clean

synth_ecp5 -top shell -nowidelut -run coarse:
