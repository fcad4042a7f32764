# Synthesis state encoding

# Keep every state machine in its RTL encoding. Yosys would otherwise recode
# them one-hot (the AHB slave's state from three bits to five), and a recoded
# state register has no partner in the RTL for the register-by-register
# comparison, which then fails on the state and on everything that reads it.
setattr -set fsm_encoding {"none"} w:*
