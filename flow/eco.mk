# HOLD ECO ON THE ROUTED DATABASE
# Sign-off times hold at FF up to 4 ps below the flow's estimate on the
# memory port's inputs, the scan-in pins and the delay lines' register file,
# so the ECO aims 4 ps above release 1.0's +10.1 ps.
export LMF_ECO_HOLD_MARGIN = 14
# The guard holds BUFx2's 25 to 30 ps at SS and leaves 20 ps of setup.
export LMF_ECO_SETUP_GUARD = 50
export LMF_ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R

# PORT BUFFERS
# scan_in[1] drives 19.6 fF of wire from its pin, and the timing model read
# its hold 6.7 ps better than flat timing at SS.
export LMF_ECO_PORT_BUFFERS = scan_in[1]
export LMF_ECO_PORT_BUFFER = BUFx4_ASAP7_75t_R
