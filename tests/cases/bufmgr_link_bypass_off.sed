# The link write of an enqueue is no longer compared with a dequeue in stage 2
s/^  assign link_hit2 = .*;$/  assign link_hit2 = 1'b0;/
