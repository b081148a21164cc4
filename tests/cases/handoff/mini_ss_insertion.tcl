set ::block_insertion(mini_block,clk) 100.0
