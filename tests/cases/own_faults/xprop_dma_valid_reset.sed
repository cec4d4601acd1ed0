# Drop the reset of the DMA valid register
/^ *dma_tvalid *<= 1'b0;$/d
