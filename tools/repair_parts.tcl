# laypnr repair without its crosstalk cures
# Nets over the slices and into their pins would otherwise get buffers that
# no limit of the specification asks for.
set_signoff_parts -noise_cures 0
puts "Repair parts: [get_signoff_parts]"
