# Settings of the engine's kit update ECO. Its make rule takes this file's
# digest, so the ECO is made again when they change. The engine's ECO on
# record ran on four threads, and repeats exactly only so. It takes the flow's
# defaults for the rest: the engine's own margins, and repair of design, setup
# and hold.
ECO_THREADS ?= 4
ECO_ENGINE_SETTINGS :=
