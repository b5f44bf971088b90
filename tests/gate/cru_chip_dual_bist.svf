! cru_chip_dual memory test through the TAP

FREQUENCY 1.0E+07 HZ;
ENDIR IDLE;
ENDDR IDLE;

! TAP reset
TRST ON;
RUNTEST RESET 5 TCK ENDSTATE RESET;
TRST OFF;
STATE IDLE;

! IDCODE
SIR 4 TDI (1) TDO (1) MASK (F);
SDR 32 TDI (00000000) TDO (10C5B001) MASK (FFFFFFFF);

! BIST_START, and the wait for the test to end
SIR 4 TDI (3) TDO (1) MASK (F);
RUNTEST IDLE 400 TCK ENDSTATE IDLE;

! BIST_READ: done set, no memory failing
SIR 4 TDI (4) TDO (1) MASK (F);
SDR 100 TDI (0000000000000000000000000)
  TDO (0000000000000000000000001)
  MASK (FFFFFFFFFFFFFFFFFFFFFFFFF);
