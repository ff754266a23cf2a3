# Spare cells that the release 1.5 ECO rewires (flow/eco_swap_hold.tcl), with their function.
spare_19_flop_0    SWAP_HOLD register, QN = ~SWAP_HOLD
spare_19_mux_ao22  scan mux in front of the register's D
spare_19_mux_inv   scan enable inverted for the scan mux
spare_19_nor2      read-back: select_control and SWAP_HOLD
spare_19_nand2     read-back: neither select_status nor select_cycles, inverted
spare_20_mux_ao22  next state before reset: write ? ~csr_wdata[2] : QN
spare_20_inv       CONTROL write enable inverted
spare_20_nor2      next state: core reset clears
spare_20_nand2     read-back: the control term without select_swaps, inverted
spare_20_oai21     read-back: the term taken out of read bit 2's STATUS stage, inverted
spare_20_mux_inv   read-back: read bit 2's STATUS stage to the next stage
spare_17_nand2     swap_armed and not SWAP_HOLD, inverted
spare_17_inv       gated swap_armed to swap_take
