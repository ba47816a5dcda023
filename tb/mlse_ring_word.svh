  // valid, write, ack, hop count, address, data
  function automatic logic [27:0] ring_word(input bit write, input int hop, input int address,
                                            input logic [15:0] data);
    return {1'b1, write, 1'b0, 4'(hop), 5'(address), data};
  endfunction
