# Global route
# Overflow stops the step, so detailed routing never starts from it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
