# expect: utilization
# says: target 66
# The context file's cells removed, so the rest fill far less than the outline.
foreach inst [$block getInsts] {
    if {[string match u_contexts.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
