# ECO changes to the routed layout

# Put the commands of a metal-only or functional change here, for example a spare cell taken into
# a net (connect_pin, disconnect_pin) or a cell swapped for another of the same footprint
# (replace_cell). The ECO stage places and routes them, then repairs what they break on sign-off's
# parasitics. Hold is repaired by the stage itself, so no pin list of a sign-off report belongs here.
