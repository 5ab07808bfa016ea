# HOLD ECO ON THE ROUTED DATABASE
# Sign-off times hold at FF up to 4 ps below the flow's estimate on the
# memory port's inputs, the scan-in pins and the delay lines' register file,
# so the ECO aims 4 ps above release 1.0's +10.1 ps.
export LMF_ECO_HOLD_MARGIN = 14
# The guard holds BUFx2's 25 to 30 ps at SS and leaves 20 ps of setup.
export LMF_ECO_SETUP_GUARD = 50
export LMF_ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R

# PORT BUFFERS
# The timing model lumps an input pin's wire into the pin's capacitance and
# reads hold better than flat timing the longer that wire is: up to 6.7 ps
# at scan_in[1] (19.6 fF, run model-2) and 5.3 ps at m_axi_rdata[191]
# (17.9 fF, run model-5), against the 5 ps that check-model allows. Every
# input that drove more than 12 fF of wire to its first cell in run gate-7
# takes a buffer beside its pin; the others read at most 3.3 ps there.
export LMF_ECO_PORT_BUFFERS = scan_in[1] scan_in[2] scan_in[4] \
  m_axi_rdata[191] m_axi_rdata[193] m_axi_rdata[194] m_axi_rdata[195] m_axi_rdata[196] m_axi_rdata[197] \
  m_axi_rdata[198] m_axi_rdata[199] m_axi_rdata[200] m_axi_rdata[201] m_axi_rdata[202] m_axi_rdata[203] \
  m_axi_rdata[204] m_axi_rdata[205] m_axi_rdata[206] m_axi_rdata[207] m_axi_rdata[210] m_axi_rdata[214] \
  m_axi_rdata[216] m_axi_rdata[218] m_axi_rdata[239] m_axi_rdata[243] m_axi_rdata[244] m_axi_rdata[245] \
  m_axi_rdata[246] m_axi_rdata[247] m_axi_rdata[248] m_axi_rdata[250] m_axi_rdata[251] m_axi_rdata[252] \
  m_axi_rdata[253] m_axi_rdata[254] m_axi_rdata[255] m_axi_rid[0] m_axi_rid[2] \
  s_axil_wdata[11] s_axil_wstrb[0]
export LMF_ECO_PORT_BUFFER = BUFx4_ASAP7_75t_R

# SLEW
# Sign-off's limit at SS is the kit's 320 ps; the ECO aims 20 ps under it.
export LMF_ECO_SLEW_LIMIT = 300
export LMF_ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_R
