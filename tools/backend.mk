# The layout tool's own options and commands for the back end's stages
BACKEND_HOOKS := tools/backend_hooks.tcl
