# Settings of the revision 2 change

set eco_dir build/eco
file mkdir $eco_dir/reports

# Layers of the rerouted nets. Metal4 and Metal5 keep the release's masks.
set eco_route_layers Metal2-Metal3
