source [file join [file dirname [info script]] slot_order.tcl]

# Global placement creates buffers and keeps some of them, and those take
# free slots before the step after it puts them in order.
order_free_slots

source [file join [file dirname [info script]] scan_enable.tcl]
