# ============================================================================
# registers.py
# Register map and packet application
# ============================================================================

ST_CTRL = 0x00
NCO_FREQ = 0x08
SYM_POS = 0x10
FE_REG = 0x40
BE_REG = 0x48
HOST_CTRL = 0x50
COEF = 0x80

ST_CTRL_RESET = 0x000F
HOST_CTRL_RESET = 0x09FF
FE_RESET = [0x1208, 0x1C72, 0x2B63, 0x0002, 0, 0, 0, 0]
BE_RESET = [0x6328, 0x0074, 0, 0, 0, 0, 0, 0]

EN = 1
LOOP_EN = 2
AGC_EN = 4
REGEN_EN = 8


class Registers:
    def __init__(self, coef_reset):
        self.st_ctrl = [ST_CTRL_RESET] * 8
        self.nco_freq = [0] * 8
        self.sym_pos = [0] * 8
        self.fe_reg = list(FE_RESET)
        self.be_reg = list(BE_RESET)
        self.host_ctrl = HOST_CTRL_RESET
        self.coef = list(coef_reset)

    def apply(self, writes):
        """Apply one packet in order; return the one-shot loads it caused."""
        nco_loads = set()
        sym_loads = set()
        for address, data in writes:
            data &= 0xFFFF
            if ST_CTRL <= address < ST_CTRL + 8:
                self.st_ctrl[address - ST_CTRL] = data & 0xF
            elif NCO_FREQ <= address < NCO_FREQ + 8:
                self.nco_freq[address - NCO_FREQ] = data - 0x10000 if data & 0x8000 else data
                nco_loads.add(address - NCO_FREQ)
            elif SYM_POS <= address < SYM_POS + 8:
                self.sym_pos[address - SYM_POS] = data & 0x1FF
                sym_loads.add(address - SYM_POS)
            elif FE_REG <= address < FE_REG + 8:
                self.fe_reg[address - FE_REG] = data
            elif BE_REG <= address < BE_REG + 8:
                self.be_reg[address - BE_REG] = data
            elif address == HOST_CTRL:
                self.host_ctrl = data & 0x1FFF
            elif COEF <= address < COEF + len(self.coef):
                self.coef[address - COEF] = data - 0x10000 if data & 0x8000 else data
        return nco_loads, sym_loads

    def snapshot(self):
        return {
            "st_ctrl": list(self.st_ctrl),
            "fe_reg": list(self.fe_reg),
            "be_reg": list(self.be_reg),
            "host_ctrl": self.host_ctrl,
            "coef": tuple(self.coef),
            "nco_freq": list(self.nco_freq),
            "sym_pos": list(self.sym_pos),
        }
