# REVISION (0x0000_0201 at 0x0E) from the spare cells of release 2.0
# each line: connect CELL PIN net NEW_NET, or connect CELL PIN from CELL/PIN (the net on that pin now)
# QN of each request_word flop is the complement of its bit

# request_word[7:4] == 0
connect spare_18_nand_0 A from u_config.request_word[7]$_DFF_P_/QN
connect spare_18_nand_0 B from u_config.request_word[6]$_DFF_P_/QN
connect spare_18_nand_0 Y net revision_address_76
connect spare_18_nand_1 A from u_config.request_word[5]$_DFF_P_/QN
connect spare_18_nand_1 B from u_config.request_word[4]$_DFF_P_/QN
connect spare_18_nand_1 Y net revision_address_54
connect spare_18_nor A net revision_address_76
connect spare_18_nor B net revision_address_54
connect spare_18_nor Y net revision_address_high

# request_word[3:2] == 3
connect spare_19_nor A from u_config.request_word[3]$_DFF_P_/QN
connect spare_19_nor B from u_config.request_word[2]$_DFF_P_/QN
connect spare_19_nor Y net revision_address_32

# request_word[7:2] == 3, the AND of the AO22 with its B inputs left on the tie low
connect spare_18_ao22 A1 net revision_address_high
connect spare_18_ao22 A2 net revision_address_32
connect spare_18_ao22 Y net revision_address_72

# request_word[1:0] == 2 and no read response waiting (load_slew19167 drives the complement of response_pending)
connect spare_14_nand_0 A from u_config.request_word[0]$_DFF_P_/QN
connect spare_14_nand_0 B from load_slew19167/Y
connect spare_14_nand_0 Y net revision_held_or_0
connect spare_14_nor A from u_config.request_word[1]$_DFF_P_/QN
connect spare_14_nor B net revision_held_or_0
connect spare_14_nor Y net revision_address_10

# bits 0 and 9 of the response taken in the cycle that loads it
connect spare_18_ao21 A1 net revision_address_72
connect spare_18_ao21 A2 net revision_address_10
connect spare_18_ao21 B from u_config.response_data[0]$_DFFE_PP_/D
connect spare_18_ao21 Y net revision_response_0
connect u_config.response_data[0]$_DFFE_PP_ D net revision_response_0
connect spare_14_ao21 A1 net revision_address_72
connect spare_14_ao21 A2 net revision_address_10
connect spare_14_ao21 B from u_config.response_data[9]$_DFFE_PP_/D
connect spare_14_ao21 Y net revision_response_9
connect u_config.response_data[9]$_DFFE_PP_ D net revision_response_9
