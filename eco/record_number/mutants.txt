# Mutants of the record number's lines in the patched loop engine
# (rtl/engine/trk_loop_engine.sv of the ECO's copy). Each row is
#   name | what it breaks | text of the engine | text that replaces it
# and the engine's text must occur exactly once.

# word 3 bits stuck
word_bit0_low | word 3 bit 0 stuck at 0 | meas_word = {prompt_i, prompt_q, record_number}; | meas_word = {prompt_i, prompt_q, record_number[15:1], 1'b0};
word_bit0_high | word 3 bit 0 stuck at 1 | meas_word = {prompt_i, prompt_q, record_number}; | meas_word = {prompt_i, prompt_q, record_number[15:1], 1'b1};
word_bit4_low | word 3 bit 4 stuck at 0 | meas_word = {prompt_i, prompt_q, record_number}; | meas_word = {prompt_i, prompt_q, record_number[15:5], 1'b0, record_number[3:0]};
word_bit11_low | word 3 bit 11 stuck at 0 | meas_word = {prompt_i, prompt_q, record_number}; | meas_word = {prompt_i, prompt_q, record_number[15:12], 1'b0, record_number[10:0]};
word_bit15_low | word 3 bit 15 stuck at 0 | meas_word = {prompt_i, prompt_q, record_number}; | meas_word = {prompt_i, prompt_q, 1'b0, record_number[14:0]};
word_bit15_high | word 3 bit 15 stuck at 1 | meas_word = {prompt_i, prompt_q, record_number}; | meas_word = {prompt_i, prompt_q, 1'b1, record_number[14:0]};

# word 3 bits swapped, or the number after the advance
word_bits_0_1_swapped | word 3 bits 0 and 1 swapped | meas_word = {prompt_i, prompt_q, record_number}; | meas_word = {prompt_i, prompt_q, record_number[15:2], record_number[0], record_number[1]};
word_bytes_swapped | word 3 bytes swapped | meas_word = {prompt_i, prompt_q, record_number}; | meas_word = {prompt_i, prompt_q, record_number[7:0], record_number[15:8]};
word_after_advance | word 3 carries the number after the advance | meas_word = {prompt_i, prompt_q, record_number}; | meas_word = {prompt_i, prompt_q, record_number + 16'd1};

# reset
reset_lost | counter not reset by rst_n | record_number <= '0; | record_number <= record_number;
reset_to_one | counter reset to 1 | record_number <= '0; | record_number <= 16'd1;
reset_to_bit15 | counter reset to 32,768 | record_number <= '0; | record_number <= 16'h8000;

# increment and enable
increment_two | counter advances by 2 | record_number <= record_number + 16'd1; | record_number <= record_number + 16'd2;
increment_none | counter never advances | record_number <= record_number + 16'd1; | record_number <= record_number;
register_bit3_low | counter bit 3 stuck at 0 | record_number <= record_number + 16'd1; | record_number <= (record_number + 16'd1) & 16'hFFF7;
advance_first_step | advance at the record's first step, not its last | assign record_end = at_step[RECORD_START + 3]; | assign record_end = at_step[RECORD_START];
advance_third_step | advance at the record's third step | assign record_end = at_step[RECORD_START + 3]; | assign record_end = at_step[RECORD_START + 2];
enable_inverted | advance in every cycle but the record's last step | end else if (record_end) begin | end else if (!record_end) begin
drops_uncounted | advance on written records only | end else if (record_end) begin | end else if (record_end && recording) begin

# carry chain cut in the upper bits, which only the wrap reaches
carry_cut_bit8 | no carry into bit 8 | record_number <= record_number + 16'd1; | record_number <= {record_number[15:8], record_number[7:0] + 8'd1};
carry_cut_bit12 | no carry into bit 12 | record_number <= record_number + 16'd1; | record_number <= {record_number[15:12], record_number[11:0] + 12'd1};
carry_cut_bit15 | no carry into bit 15 | record_number <= record_number + 16'd1; | record_number <= {record_number[15], record_number[14:0] + 15'd1};
