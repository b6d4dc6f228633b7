* schematic of the buffer_row.txt test block with the two outputs swapped
.SUBCKT test_row strm_in_data[0] strm_in_data[1] strm_out_data[0] strm_out_data[1] VDD VSS
Xbuffer strm_out_data[1] strm_in_data[0] VDD VSS sg13g2_buf_1
Xinverter strm_out_data[0] strm_in_data[1] VDD VSS sg13g2_inv_1
.ENDS
