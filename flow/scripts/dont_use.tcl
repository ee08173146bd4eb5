# A database does not keep the barred cells, so every step that sizes cells
# after loading one gets them again here.
set_dont_use $::env(DONT_USE_CELLS)

# ROUTER SETTINGS
# Settings of the router's own, which the database keeps, come from the tool folder.
source $::env(ROUTER_SETUP_TCL)
