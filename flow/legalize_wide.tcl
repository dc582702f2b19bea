# Wide legalization for the top

# Legalize with a wider search than the stock limits. Repair puts long-wire buffers over the
# macro row, where there are no rows, and the pair channels fill with hold buffers, so some
# cells must move farther than 27 um to find a site.
rename detailed_placement detailed_placement_stock
proc detailed_placement {args} {
  detailed_placement_stock -max_displacement {150 60} {*}$args
}
