# The 1.3 GHz grade is release 1.1's function from its own synthesis. It takes its outline from
# that synthesis until its RTL freeze.
unset die_width die_height
