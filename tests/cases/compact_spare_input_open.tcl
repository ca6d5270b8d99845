# Input A of one spare NAND gate is taken off its tie.
[[[ord::get_db_block] findInst spare_03_nand2_2_0] findITerm A] disconnect
