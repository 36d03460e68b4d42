# Functions of the read access that the identity's bit 0 needs, over the bridge's
# registers. Each register is 1 with a probability of 2 to the minus its weight.
ADDRESS = "\\u_bridge.cfg_address[{}]$"
VARIABLES = {ADDRESS.format(bit): 3 for bit in range(12)}
VARIABLES["\\u_bridge.cfg_valid[0]$"] = 1
VARIABLES["\\u_bridge.cfg_write$"] = 1
CONES = ["\\u_top_regs.cfg_rdata["]


def functions(variables, mask):
    address = [variables[ADDRESS.format(bit)] for bit in range(12)]
    high_zero = mask
    for bit in range(2, 12):
        high_zero &= ~address[bit]
    low_zero = ~address[0] & ~address[1] & mask
    read = variables["\\u_bridge.cfg_valid[0]$"] & ~variables["\\u_bridge.cfg_write$"] & mask
    return {
        "address_high_zero": high_zero,
        "address_low_zero": low_zero,
        "read_idle": ~read & mask,
        "identity_read": high_zero & low_zero & read,
    }
