# Changed nets only
# A whole route of the top takes hours, so the ECO routes only the nets
# whose pins changed and leaves every other wire as it is.
set eco_strip_all 0
