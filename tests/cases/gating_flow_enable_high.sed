# Sign-off's mutant 90 of release 1.2: flow 3's credit-state gate enable stuck at 1. Only the
# gate's pulses change, so the locked bench cannot see it
s/^    assign flow_enable = flush_apply\[f\] ||/    assign flow_enable = f == 3 ? 1'b1 : flush_apply[f] ||/
