// Bit 52 of word 107 stuck at 1 in lane 2's value history table (flag 7)
+fault_macro=u_lane2.u_history_sram.u_macro
+fault_word=107
+fault_bit=52
+fault_value=1
