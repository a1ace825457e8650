# CODE_INV on spare cells of release 2.0's routed database. Each line is a register bound to a
# spare pclk flop, a spare gate, the data of a bound register, or a pin that a gate takes over:
#   register NAME GROUP REGISTER_OF_THE_NEW_NETLIST
#   gate NAME KIND GROUP PIN=SOURCE ...
#   data NAME GATE
#   drive TARGET GATE
# A group's cells share one spare cluster of its area. Sources: pin:INSTANCE/PIN (the net on a
# pin of the routed database, read before any change), in:PORT (after the input port's buffer),
# out:PORT (ahead of the output port's buffer), qn:NAME (a bound flop's output), or a gate.

# write strobe and reset of CONFIG: _0735_ gives the write of CONFIG and _0602_ the complement
# of the pclk reset. The strobe's complement is made in each bit's cluster, since the gate
# that gives it already (_0734_) is too weak for four more loads along the strip.
register code_inv_0 west_0 u_aon/u_apb_regs.code_inv[0]$_SDFFE_PP0P_
gate held_0 NOR2 west_0 A=pin:u_aon/_0602_/Y B=qn:code_inv_0
gate keep_0 INV west_0 A=pin:u_aon/_0735_/Y
gate next_0 AO22 west_0 A1=pin:u_aon/_0735_/Y A2=in:pwdata[1] B1=keep_0 B2=held_0
data code_inv_0 next_0

register code_inv_1 west_1 u_aon/u_apb_regs.code_inv[1]$_SDFFE_PP0P_
gate held_1 NOR2 west_1 A=pin:u_aon/_0602_/Y B=qn:code_inv_1
gate keep_1 INV west_1 A=pin:u_aon/_0735_/Y
gate next_1 AO22 west_1 A1=pin:u_aon/_0735_/Y A2=in:pwdata[2] B1=keep_1 B2=held_1
data code_inv_1 next_1

register code_inv_2 west_2 u_aon/u_apb_regs.code_inv[2]$_SDFFE_PP0P_
gate held_2 NOR2 west_2 A=pin:u_aon/_0602_/Y B=qn:code_inv_2
gate keep_2 INV west_2 A=pin:u_aon/_0735_/Y
gate next_2 AO22 west_2 A1=pin:u_aon/_0735_/Y A2=in:pwdata[3] B1=keep_2 B2=held_2
data code_inv_2 next_2

register code_inv_3 west_3 u_aon/u_apb_regs.code_inv[3]$_SDFFE_PP0P_
gate held_3 NOR2 west_3 A=pin:u_aon/_0602_/Y B=qn:code_inv_3
gate keep_3 INV west_3 A=pin:u_aon/_0735_/Y
gate next_3 AO22 west_3 A1=pin:u_aon/_0735_/Y A2=in:pwdata[4] B1=keep_3 B2=held_3
data code_inv_3 next_3

# read-back: a read of CONFIG is its address decode (_0463_), psel with penable (_0404_), the
# pclk reset released and pwrite low, which prdata[0] already gates with
gate config_access NAND2 west_read_0 A=pin:u_aon/_0463_/Y B=pin:u_aon/_0404_/Y
gate read_phase NAND2 west_read_1 A=out:pready B=pin:u_aon/_0470_/D
gate config_read NOR2 west_read_2 A=config_access B=read_phase

# an OA22 with all four inputs on one net is a buffer, of twice the strength of the NOR2, for
# the four bits along the strip
gate read_all OA22 west_read_3 A1=config_read A2=config_read B1=config_read B2=config_read

gate value_0 INV west_0 A=qn:code_inv_0
gate read_0 AO21 west_0 A1=read_all A2=value_0 B=out:prdata[1]
drive out:prdata[1] read_0
gate value_1 INV west_1 A=qn:code_inv_1
gate read_1 AO21 west_1 A1=read_all A2=value_1 B=out:prdata[2]
drive out:prdata[2] read_1
gate value_2 INV west_2 A=qn:code_inv_2
gate read_2 AO21 west_2 A1=read_all A2=value_2 B=out:prdata[3]
drive out:prdata[3] read_2
gate value_3 INV west_3 A=qn:code_inv_3
gate read_3 AO21 west_3 A1=read_all A2=value_3 B=out:prdata[4]
drive out:prdata[4] read_3

# the row term is the parity of poly & read_row, so its register's next state is affine in
# every net of its parity tree: the XOR with the bit may stand at any of them. It stands at the
# tree input of most slack of each lane, at the tree's west end, in the switched-region
# cluster beside it, in one of the forms that the cluster holds:
#   (d | c) & ~(d & c), an OA21 with a NAND2 on the bit
#   (d & ~c) | ~(d | ~c), an AO21 with a NOR2 on the bit's complement
#   (d | c) & (~d | ~c), an OA22 with an inverter on the data
#   (d & ~c) | (~d & c), an AO22 with an inverter on the data
# The lanes of least slack take the forms of least delay on the data. The path from the
# bit's flop counts against one core clock period through the rest of the tree, so buffers of
# the bit's cluster drive the wires into the switched region: its buffer, and an OA21 with
# its inputs on one net for the second polarity.
gate wire_3 BUF west_3 A=value_3
gate both_3 NAND2 core_3 A=pin:u_core/_075180_/A B=wire_3
gate term_3 OA21 core_3 A1=pin:u_core/_075180_/A A2=wire_3 B=both_3
drive pin:u_core/_075180_/A term_3

gate wire_1 BUF west_1 A=qn:code_inv_1
gate copy_1 OA21 west_1 A1=value_1 A2=value_1 B=value_1
gate flipped_1 INV core_1 A=pin:u_core/_075154_/CI
gate term_1 OA22 core_1 A1=pin:u_core/_075154_/CI A2=copy_1 B1=flipped_1 B2=wire_1
drive pin:u_core/_075154_/CI term_1

gate wire_0 BUF west_0 A=qn:code_inv_0
gate copy_0 OA21 west_0 A1=value_0 A2=value_0 B=value_0
gate flipped_0 INV core_0 A=pin:u_core/_075137_/A
gate term_0 AO22 core_0 A1=pin:u_core/_075137_/A A2=wire_0 B1=flipped_0 B2=copy_0
drive pin:u_core/_075137_/A term_0

gate wire_2 BUF west_2 A=qn:code_inv_2
gate neither_2 NOR2 core_2 A=pin:u_core/_075167_/A B=wire_2
gate term_2 AO21 core_2 A1=pin:u_core/_075167_/A A2=wire_2 B=neither_2
drive pin:u_core/_075167_/A term_2
