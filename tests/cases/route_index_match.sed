# Bad case for the router's assertion on the I0 route index compare: the arbiter compares the message entering I0
# with the route table write's index with its lowest bit inverted, so that its registered compare differs from the
# lookup index compare whenever a write is pending. The route run of the bench must then stop on the assertion.
# Apply to rtl/rp3_ingress_arbiter.sv.
# expect: route index compare of the I0 register differs from the lookup index compare
s/(granted_message\[151:142\] == match_index)/(granted_message[151:142] == (match_index ^ 10'd1))/
