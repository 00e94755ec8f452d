# Top layout tool settings

# Keep a buffer at every port. The signoff check wants a buffer between
# each switching port and its logic, and repair had taken out eleven of
# those that the flow placed. The setting is kept in the database.
set_opt_config -keep_port_buffers 1
