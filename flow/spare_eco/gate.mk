# ==============================================================================
# gate.mk : gate point and spare of release 1.5
# ==============================================================================

# The gate clears the winner's valid bit at the shift input of the result
# clusters while the word 0 register holds the flag (specification, section
# 20). Synthesis names the registers after the RTL's.
FLAG_VALID_REGISTER := u_merge.clusters[191]$$_DFF_P_
FLAG_FLAG_REGISTER  := u_results.summary_word[52]$$_DFF_P_
FLAG_GATE_CELL      := AND2x2
FLAG_GATE_NET       := flag_gated_valid
FLAG_REPEAT_NET     := flag_inverted

# Spare buffers carry the flag where its tap lies farther from the gate than
# this: one buffer drove 184 um with 555 ps of slew at SS, over the limit of
# 320 ps
FLAG_REPEATER  := BUFx2
FLAG_REPEAT_UM := 80

# M5 and above, with the vias from V4, stay as release 1.4 drew them, so the
# changed nets use M1 to M4 and the vias between them alone. A net whose
# wiring reaches M5 cannot be routed again.
FLAG_TOP_LAYER    := M4
FLAG_GUARD_LAYERS := M2 M3 M4
FLAG_LAYERS       := M1 M2 M3 M4 VIA12 VIA23 VIA34
