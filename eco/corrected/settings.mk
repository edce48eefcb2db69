# Corrected word count: the unit that the ECO adds

ECO_UNIT := bb_corrected
ECO_UNIT_FILES := bb_pkg.sv bb_corrected.sv
