# Functions that ECO 2 may take from existing nets, over the register block's address and write flags
REGISTERS = {f"w{bit}": f"u_apb_regs.word[{bit}]$_DFF_P_" for bit in range(10)}
REGISTERS["wr"] = "u_apb_regs.writing$_DFF_P_"
HIGH = "~w9 & ~w8 & ~w7 & ~w6 & ~w5 & ~w4 & ~w3 & ~w2"
FUNCTIONS = {
    "id_read": f"{HIGH} & ~w1 & ~w0 & ~wr",
    "status_read": f"{HIGH} & w1 & ~w0 & ~wr",
}
