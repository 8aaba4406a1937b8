# STATUS bit 3 (frame_done) of release 1.2, mapped onto spare cells of the
# release 1.1 layout

# nets of the frozen 1.1 database that the patch reads
# Each is named as the 1.1 database names it. The equivalence check against
# the patched RTL's synthesis proves what each one carries.
set eco_taps {
  not_access      net3052  {inverse of the register file's access (request synchronized, not acknowledged, not in reset)}
  not_write       net6411  {inverse of the direction held by the front end}
  status_selected _09742_  {held address equals STATUS (0x01)}
  data_bit3       _10037_  {held write data, bit 3, ahead of the buffer whose net runs on M6 and M7}
  reset           net3997  {core reset as the register file sees it}
  count_enable_n  net11068 {inverse of the frame counter's enable, which is high in core reset or at a beat taken with px_frame high}
  read_bit3       _09849_  {bit 3 of the read value before the change}
}

# Layers for the new wiring: M1 and M6 to M9 stay as in 1.1.
set eco_layers M2-M5

# new register: the patched RTL's name, its synthesized name, the cell, and
# the nets of its D and QN
# SDFHx1 has only QN, so the patch reads the bit inverted.
set eco_register {u_reg_file.frame_done u_reg_file.frame_done$_DFFE_PP_ SDFHx1_ASAP7_75t_R frame_done_next frame_done_n}

# gates
# Next state: !reset & (count_enable | (frame_done & !(access & clear_select))),
# where clear_select is a write to STATUS with data bit 3 set. The access
# arrives last, so it enters at the second gate from the register. The
# counter's enable is high in reset too, which the reset input overrides.
# The read value gains status_selected & !write & frame_done in bit 3, which
# is 0 at STATUS in 1.1.
set eco_gates {
  clear_data_n    NAND2x1_ASAP7_75t_R {A status_selected B data_bit3}
  clear_select    NOR2x1_ASAP7_75t_R  {A clear_data_n B not_write}
  clear_select_n  INVx1_ASAP7_75t_R   {A clear_select}
  frame_done      INVx1_ASAP7_75t_R   {A frame_done_n}
  keep_n          OAI21x1_ASAP7_75t_R {A1 not_access A2 clear_select_n B frame_done}
  frame_done_next AOI21x1_ASAP7_75t_R {A1 keep_n A2 count_enable_n B reset}
  status_read_n   NAND2x1_ASAP7_75t_R {A status_selected B not_write}
  read_bit3_n     INVx1_ASAP7_75t_R   {A read_bit3}
  read_bit3_new   OAI21x1_ASAP7_75t_R {A1 status_read_n A2 frame_done_n B read_bit3_n}
}

# pins of 1.1 cells that move to a new net
# _43376_ is the AO32 in front of read_register[3], whose A1 took read_bit3.
set eco_moves {
  _43376_ A1 read_bit3_new
}
