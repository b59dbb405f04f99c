# Leave the D pin of the token port's ready flop open, so that tok_ready is unknown after reset
/\\u_gather\.u_entry_queue\.ready_q\$_SDFF_PN0_ /,/;/s/\.D([^()]*)/.D()/
