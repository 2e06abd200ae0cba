# Release 1.3: spare cells on the routed layout of a partition

set final_from spares
