# bad input for the four-state reset check: desc_ready keeps no reset value
84s/desc_ready <= 1'b0;/desc_ready <= desc_ready;/
