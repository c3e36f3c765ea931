# the RTL files of the bank's hierarchy, which its flow synthesizes and its stamp follows
TSS_BANK_RTL = tss_pkg.sv tss_bank.sv tss_clock_gate.sv tss_ram_2p_128x64.sv
