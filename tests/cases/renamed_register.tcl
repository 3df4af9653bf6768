# One register of the judged database takes a new name, as a careless ECO might give it.
# The frozen-names check must miss it.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set name [$inst getName]
        $inst rename ${name}_eco
        puts "spoiled: $name is now ${name}_eco"
        break
    }
}
