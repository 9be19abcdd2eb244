# Registers whose next state release 1.2 changes, registers it adds, and its new clock gates
changed u_regs.response_data[0]_reg/D
changed u_regs.response_data[1]_reg/D
changed u_regs.response_data[2]_reg/D
changed u_regs.response_data[3]_reg/D
changed u_regs.response_data[4]_reg/D
changed u_regs.response_data[5]_reg/D
changed u_regs.response_data[6]_reg/D
changed u_regs.response_data[7]_reg/D
changed u_regs.response_data[8]_reg/D
changed u_regs.response_data[9]_reg/D
changed u_regs.response_data[10]_reg/D
changed u_regs.response_data[11]_reg/D
changed u_regs.response_data[12]_reg/D
changed u_regs.response_data[13]_reg/D
changed u_regs.response_data[14]_reg/D
changed u_regs.response_data[15]_reg/D
changed u_regs.response_done_reg/D
changed u_regs.error[3]_reg/D
added u_gain_port.input_new_reg
added u_gain_port.word_held_reg
added u_regs.held_count[0]_reg
added u_regs.held_count[1]_reg
added u_regs.held_count[2]_reg
added u_regs.held_count[3]_reg
added u_regs.held_count[4]_reg
added u_regs.held_count[5]_reg
added u_regs.held_count[6]_reg
added u_regs.held_count[7]_reg
added u_regs.held_count[8]_reg
added u_regs.held_count[9]_reg
added u_regs.held_count[10]_reg
added u_regs.held_count[11]_reg
added u_regs.held_count[12]_reg
added u_regs.held_count[13]_reg
added u_regs.held_count[14]_reg
added u_regs.held_count[15]_reg
gates 1
