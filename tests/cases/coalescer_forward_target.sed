# ============================================================================
# coalescer_forward_target.sed  Forward target of the set coalescer inverted
# ============================================================================

# Applied to rtl/lane/set_coalescer.sv: the entry that a forwarded
# candidate merges into is taken from the wrong source, so a return of a
# word in the cycle after another return of that word takes a second
# pending entry, and the word leaves bm_set twice. The final bitmap is the
# same; only the count of masks shows it.
s/^    if (allocate) begin$/    if (!(allocate)) begin/
