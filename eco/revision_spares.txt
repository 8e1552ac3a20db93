# REVISION (0x0000_0201 at 0x0E) from the spare cells of release 2.0
# each line: connect CELL PIN net NEW_NET, or connect CELL PIN from CELL/PIN (the net on that pin now)
# the decode taps only nets that lie on M1 to M3, so that the change stays off M5 and up: the QN of
# request_word[3:1], whose flops drive the complement, _072925_ (request_word[0]) and _073411_
# (request_word[7:4] == 0), both terms of the register read

# request_word[7:0] == 0x0E and its complement
connect spare_18_inv_0 A from u_config.request_word[3]$_DFF_P_/QN
connect spare_18_inv_0 Y net revision_address_3
connect spare_18_inv_1 A from u_config.request_word[2]$_DFF_P_/QN
connect spare_18_inv_1 Y net revision_address_2
connect spare_18_nand_0 A net revision_address_3
connect spare_18_nand_0 B net revision_address_2
connect spare_18_nand_0 Y net revision_address_32_n
connect spare_18_xor A net revision_address_32_n
connect spare_18_xor B from spare_18_tie_high/H
connect spare_18_xor Y net revision_address_32
connect spare_18_nor A from u_config.request_word[1]$_DFF_P_/QN
connect spare_18_nor B from _072925_/Y
connect spare_18_nor Y net revision_address_10
connect spare_18_ao21 A1 from _073411_/Y
connect spare_18_ao21 A2 net revision_address_10
connect spare_18_ao21 Y net revision_address_74_10
connect spare_18_nand_1 A net revision_address_74_10
connect spare_18_nand_1 B net revision_address_32
connect spare_18_nand_1 Y net revision_read_n

# bits 0 and 9 join the register value ahead of the hold multiplexer of response_data, on
# product terms that carry their complement with slack to spare: input C of _091956_ for bit 0
# and input B of _084318_ for bit 9; each AND keeps its other inputs on the group's tie low
connect spare_18_ao22 A1 from _091956_/C
connect spare_18_ao22 A2 net revision_read_n
connect spare_18_ao22 Y net revision_value_0
connect _091956_ C net revision_value_0
connect spare_17_ao21 A1 from _084318_/B
connect spare_17_ao21 A2 net revision_read_n
connect spare_17_ao21 Y net revision_value_9
connect _084318_ B net revision_value_9
