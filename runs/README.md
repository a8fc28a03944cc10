# Run records

One folder per run that decided something, failed ones too, named by date
and subject. Each holds a short record (`record.md`) with the cause and fix,
a few lines from the reports, and where useful a small picture of the
placement. The figures were produced by the commands in the record, on the
commit it names; nothing here is retyped from elsewhere.
