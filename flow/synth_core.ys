# =============================================================================
# synth_core.ys : synthesis of the beam core alone for one BEAMS value
# =============================================================================

synth_ecp5 -top beam_core -nowidelut
