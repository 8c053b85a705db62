# Metal-only ECO settings, release 2.1

# The held APB address, the error and ready registers' next states, and the read-data term of each
# ID bit that the patch sets, as release 2.0's routed top names them. _06720_ is the load
# multiplexer of u_apb_bridge.read_data[0]; its pin A1 takes bit 0 of the register read data.
ECO_ADDRESS := u_apb_bridge.held_addr
ECO_ERROR_PIN := u_apb_bridge.slverr_q$$_DFF_PN0_/D
ECO_READY_PIN := u_apb_bridge.ready_q$$_DFF_PN0_/D
ECO_ID_PINS := 0:_06720_/A1

# Inputs of the registers whose next state changes, for the timing reports
ECO_FOCUS := u_apb_bridge.slverr_q*/D u_apb_bridge.read_data\[0\]*/D
