# The layout program's own settings for the cluster, kept in its database from the floorplan on

# Without an aim its repairs also cut long nets against crosstalk, which no
# limit of the project asks for. On the cluster that put 25,000 buffers on the
# spine's buses, most of them on paths with 300 ps of slack, and the spine
# overflowed. Tables alone, as on estimated wires, time the layout as the
# sign-off's timer does.
set_signoff_aim -placed

# Under an aim, ports with a delay and a driving cell would lose their buffers,
# which the sign-off's electrical check wants at every port that switches.
set_opt_config -keep_port_buffers 1
