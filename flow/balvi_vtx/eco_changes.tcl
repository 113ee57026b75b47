# ECO changes to the routed layout

# Put the commands of a metal-only or functional change here, for example a spare cell taken into
# a net (connect_pin, disconnect_pin) or a cell swapped for another of the same footprint
# (replace_cell). The ECO stage routes them and repairs what they break. With no commands the
# stage only repairs the routed layout.
