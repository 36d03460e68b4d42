# A parity of two address bits and the read, which no net of the read logic
# computes, for the test of find_nets.py
ADDRESS = "\\u_bridge.cfg_address[{}]$"
VARIABLES = {ADDRESS.format(bit): 3 for bit in range(12)}
VARIABLES["\\u_bridge.cfg_valid[0]$"] = 1
VARIABLES["\\u_bridge.cfg_write$"] = 1
CONES = ["\\u_top_regs.cfg_rdata["]


def functions(variables, mask):
    read = variables["\\u_bridge.cfg_valid[0]$"] & ~variables["\\u_bridge.cfg_write$"] & mask
    return {"address_parity_read": variables[ADDRESS.format(0)] ^ variables[ADDRESS.format(7)] ^ read}
