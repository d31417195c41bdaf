# Registers whose next state the RTL patch changes, as synthesis names them
# The reserved descriptor bits now set the malformed flag of the slot that takes the descriptor.
u_page_ctl.slot_malformed[0]$_SDFFE_PP0P_
u_page_ctl.slot_malformed[1]$_SDFFE_PP0P_
# The ID constant of the read multiplexer changes in bits 1 and 0.
u_ctl_regs.rdata_q[0]$_SDFFE_PP0P_
u_ctl_regs.rdata_q[1]$_SDFFE_PP0P_
